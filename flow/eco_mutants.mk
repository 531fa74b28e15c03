# deliberate mutants of the release 1.2 change, each applied to its own copy
# of the patched design, which the bench must catch
ECO_MUTANT_DIR ?= $(ECO)/mutants
ECO_MUTANT_CONFIG := signoff/hdr_pipe_eco.toml
ECO_MUTANTS := $(sort $(basename $(notdir $(wildcard tests/eco_mutants/*.patch))))
ECO_MUTANT_CASES := $(addprefix cases/,$(sort $(basename $(notdir $(wildcard tests/eco_mutants/cases/*.patch)))))

# a mutant counts as killed only when every run was built and ran and one of
# them failed, so that a mutant that does not build is not taken as caught
define ECO_MUTANT_VERDICT
import json, sys
plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
try:
    bench = json.load(open(sys.argv[2]))["checks"]["bench"]
except (OSError, KeyError, ValueError) as error:
    print("cannot run: no bench check in the report (%s)" % error)
    sys.exit()
runs = {item["name"][4:]: item["status"] for item in bench["items"] if item["name"].startswith("run/")}
failed = sorted(name for name, status in runs.items() if status == "fail")
if bench["status"] == "error" or len(runs) != len(plusargs) or set(runs.values()) - {"pass", "fail"}:
    print("cannot run: %d of %d runs reported, bench %s" % (len(runs), len(plusargs), bench["status"]))
elif failed:
    print("killed by " + ", ".join(failed))
else:
    print("survived all %d runs" % len(runs))
endef
export ECO_MUTANT_VERDICT

$(ECO_MUTANT_DIR)/%/verdict: tests/eco_mutants/%.patch $(ECO_SOURCE)/applied $(ECO_MUTANT_CONFIG) designs/hdr_pipe.json scripts/eco_design.py
	@rm -rf $(@D) && mkdir -p $(@D)/source
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(@D)/source/
	@if ! patch -d $(@D)/source -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $< > $(@D)/patch.log 2>&1; then \
		echo "cannot run: $< does not apply" > $@; \
	elif ! python3 scripts/eco_design.py designs/hdr_pipe.json $(@D)/source $(@D)/hdr_pipe.json > $(@D)/design.log 2>&1; then \
		echo "cannot run: no design description, see $(@D)/design.log" > $@; \
	else \
		sed 's#^design = .*#design = "$(@D)/hdr_pipe.json"#' $(ECO_MUTANT_CONFIG) > $(@D)/hdr_pipe_eco.toml; \
		signoff run $(@D)/hdr_pipe_eco.toml --only bench -j 4 --out $(@D)/signoff > $(@D)/signoff.log 2>&1; \
		python3 -c "$$ECO_MUTANT_VERDICT" $(@D)/hdr_pipe.json $(@D)/signoff/report.json > $@; \
	fi

# one line for each mutant, and a failure unless every one was killed
# $(call eco_mutant_report,NAMES)
eco_mutant_report = status=0; killed=0; \
	for mutant in $(1); do \
		verdict=$$(cat $(ECO_MUTANT_DIR)/$$mutant/verdict 2>/dev/null); \
		case "$$verdict" in \
			killed*) echo "PASS  $$mutant $$verdict"; killed=$$((killed + 1));; \
			*) echo "FAIL  $$mutant $${verdict:-cannot run: no verdict}"; status=1;; \
		esac; \
	done; \
	echo "eco-mutants: $$killed of $(words $(1)) mutants killed"; \
	exit $$status

eco-mutants: $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_DIR)/$(mutant)/verdict)
	@test -n "$(ECO_MUTANTS)" || { echo "eco-mutants: no mutant in tests/eco_mutants" >&2; exit 1; }
	@$(call eco_mutant_report,$(ECO_MUTANTS))

# a change that no output shows must survive, and mutants that do not apply or
# do not elaborate must count as not run
eco-mutants-case: $(foreach mutant,$(ECO_MUTANT_CASES),$(ECO_MUTANT_DIR)/$(mutant)/verdict)
	@($(call eco_mutant_report,$(ECO_MUTANT_CASES))) > $(ECO_MUTANT_DIR)/cases.log; test $$? -eq 1
	grep -q "^FAIL  cases/comment_only survived all 12 runs$$" $(ECO_MUTANT_DIR)/cases.log
	grep -q "^FAIL  cases/stale_context cannot run: tests/eco_mutants/cases/stale_context.patch does not apply$$" \
		$(ECO_MUTANT_DIR)/cases.log
	grep -q "^FAIL  cases/no_elaboration cannot run: 0 of 12 runs reported, bench error$$" $(ECO_MUTANT_DIR)/cases.log
	@echo "eco-mutants fails on a surviving mutant and on mutants that cannot run, as it must"

.PHONY: eco-mutants eco-mutants-case
