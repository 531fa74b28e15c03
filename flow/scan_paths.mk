# shift paths that mode func times on each final layout (setup at SS, hold at
# FF), and the cells on the scan_en networks and the scan hops at TT
SCAN_PATHS := $(BUILD)/scan_paths
SCAN_PATH_CORNERS := SS FF
scan_paths = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=func CORNER=$(2) OUT_DIR=$(3) SDC=$(4) REPORT=$(5) \
	$(PNR) scripts/scan_paths.tcl
scan_paths_views = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef)

# a run fails here only when it gave no figures, since the paths that it
# finds are the report
scan-paths-report: $(scan_paths_views)
	@mkdir -p $(SCAN_PATHS)
	@failed=0; for level in $(LEVELS); do \
		for corner in $(SCAN_PATH_CORNERS); do \
			$(call scan_paths,$$level,$$corner,$(SCAN_PATHS),,paths) > $(SCAN_PATHS)/$${level}_func_$$corner.log 2>&1; \
			grep -E "^(PASS|FAIL)  scan_paths $$level func $$corner: [0-9]+ endpoints" $(SCAN_PATHS)/$${level}_func_$$corner.log \
				|| { grep -E "^(FAIL|Error)" $(SCAN_PATHS)/$${level}_func_$$corner.log || tail -5 $(SCAN_PATHS)/$${level}_func_$$corner.log; failed=1; }; \
		done; \
		$(call scan_paths,$$level,TT,$(SCAN_PATHS),,cells) > $(SCAN_PATHS)/$${level}_cells.log 2>&1; \
		grep "^scan_paths $$level cells TT: " $(SCAN_PATHS)/$${level}_cells.log \
			|| { grep -E "^(FAIL|Error)" $(SCAN_PATHS)/$${level}_cells.log || tail -5 $(SCAN_PATHS)/$${level}_cells.log; failed=1; }; \
	done; exit $$failed

check-scan-paths: $(scan_paths_views)
	@mkdir -p $(SCAN_PATHS)
	@failed=0; for level in $(LEVELS); do for corner in $(SCAN_PATH_CORNERS); do \
		$(call scan_paths,$$level,$$corner,$(SCAN_PATHS),,paths) > $(SCAN_PATHS)/check_$${level}_$$corner.log 2>&1 || failed=1; \
		grep -E "^(PASS|FAIL)|^Error" $(SCAN_PATHS)/check_$${level}_$$corner.log || { tail -5 $(SCAN_PATHS)/check_$${level}_$$corner.log; failed=1; }; \
		grep -q "^PASS  scan_paths $$level func $$corner: 0 endpoints" $(SCAN_PATHS)/check_$${level}_$$corner.log || failed=1; \
	done; done; exit $$failed

# release 2.4's bank constraints time scan_en and scan_in at speed and leave
# the scan enables free, and a constraints file that is missing must fail as
# well
SCAN_PATH_CASES := $(SCAN_PATHS)/case

check-scan-paths-case: $(BUILD)/rule_bank/final.odb $(BUILD)/rule_bank/final.spef
	@mkdir -p $(SCAN_PATH_CASES)
	$(call scan_paths,rule_bank,SS,$(SCAN_PATH_CASES),tests/cases/scan_paths_at_speed.sdc,paths) > $(SCAN_PATH_CASES)/at_speed_SS.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  scan_paths rule_bank func SS: [0-9]* endpoints on shift paths, scan_en port [0-9]* ([^)]*), scan_in ports [0-9]* ([^)]*), flop SI [0-9]* ([^)]*), flop SE [0-9]* ([^)]*), gate SE [0-9]* ([^)]*)$$" $(SCAN_PATH_CASES)/at_speed_SS.log
	grep -q "^FAIL  scan_paths rule_bank func SS: 0 of [0-9]* scan enables held low " $(SCAN_PATH_CASES)/at_speed_SS.log
	$(call scan_paths,rule_bank,FF,$(SCAN_PATH_CASES),tests/cases/scan_paths_at_speed.sdc,paths) > $(SCAN_PATH_CASES)/at_speed_FF.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  scan_paths rule_bank func FF: [0-9]* endpoints on shift paths, scan_en port [0-9]* ([^)]*), scan_in ports [0-9]* ([^)]*), flop SI [0-9]* ([^)]*), flop SE [0-9]* ([^)]*), gate SE [0-9]* ([^)]*)$$" $(SCAN_PATH_CASES)/at_speed_FF.log
	$(call scan_paths,rule_bank,SS,$(SCAN_PATH_CASES),$(SCAN_PATH_CASES)/no_constraints.sdc,paths) > $(SCAN_PATH_CASES)/missing.log 2>&1; test $$? -eq 1
	grep -q "^FAIL  scan_paths rule_bank func SS: cannot run, no file at /.*/scan_paths/case/no_constraints.sdc$$" $(SCAN_PATH_CASES)/missing.log
	@echo "scan_paths fails on the at-speed scan constraints and on missing constraints, as it must"

.PHONY: scan-paths-report check-scan-paths check-scan-paths-case
