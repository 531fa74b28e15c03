# switching activity of one instance over a bench run, written as SAIF
# $(call record_activity,SOURCES,TOP,SCOPE,SAIF,LOG)
define record_activity
	$(SIM) -f $(1) --top $(2) --activity $(4) --activity-scope $(3) > $(5) 2>&1 \
		|| { tail -20 $(5); exit 1; }
endef
