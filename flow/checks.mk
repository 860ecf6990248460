# Four-state reset simulation and layout figures

.PHONY: four-state four-state-selftest layout-report layout-check layout-check-selftest

# RTL folder of the simulation, another one only to try a patched copy
FOUR_STATE_RTL ?= rtl
FOUR_STATE := python3 scripts/four_state.py --rtl $(FOUR_STATE_RTL)
CHECK_LAYOUT := python3 scripts/check_layout.py

# No control output of the cluster is unknown after reset, on the RTL
four-state:
	$(FOUR_STATE)

# A partition whose reset is held off, and an unknown read request, must each
# leave the output they reach unknown
four-state-selftest:
	$(FOUR_STATE) --work build/checks/four_state/hold_port_reset --plusarg hold_port_reset=3 --expect-x port_ready_p3
	$(FOUR_STATE) --work build/checks/four_state/x_rdreq_valid --plusarg x_rdreq_valid=5 --expect-x rdrsp_valid_p5

# Layout figures of the level named by DESIGN, from its final database unless
# ODB names another. The log stays out of the level's own build folder.
LAYOUT_ODB = $(or $(ODB),build/$(DESIGN)/6_final.odb)

layout-report:
	@test -n "$(DESIGN)" || { echo "layout-report: set DESIGN to igr_port or igr_cluster"; exit 1; }
	@mkdir -p build/checks/$(DESIGN)
	@rm -f build/$(DESIGN)/reports/layout.json
	@echo "== report_layout $(DESIGN) $(LAYOUT_ODB)"
	@DESIGN=$(DESIGN) ODB=$(LAYOUT_ODB) $(OPENROAD) flow/report_layout.tcl > build/checks/$(DESIGN)/report_layout.log 2>&1 \
	  || { tail -40 build/checks/$(DESIGN)/report_layout.log; exit 1; }
	@grep -E '^layout: ' build/checks/$(DESIGN)/report_layout.log

layout-check: layout-report
	$(CHECK_LAYOUT) build/$(DESIGN)/reports/layout.json

# The layout check must fail a bad report on exactly the figures made wrong in it
layout-check-selftest:
	$(CHECK_LAYOUT) tests/cases/layout_bad.json \
	  --expect-fail die_width,core_width,core_height,utilization,slvt_share,hold_area,channels,north_strip

# The flow's timing session (flow/stage_timing.tcl, which the hold ECO times
# with) against sign-off on the same database and parasitics: the cluster's
# final database with sign-off's SPEF, each mode and corner in a session of
# its own; every row within 1 ps of sign-off's figure
.PHONY: stage-timing stage-timing-selftest
STAGE_SIGNOFF ?= build/signoff/igr_cluster
STAGE_MODES := func capture shift
stage-timing:
	@mkdir -p build/checks
	@rm -f build/checks/stage_timing.csv
	@set -e; for mode in $(STAGE_MODES); do for corner in SS FF; do \
	  echo "== stage_timing igr_cluster 6_final $$mode $$corner"; \
	  DESIGN=igr_cluster STAGE_DB=build/igr_cluster/6_final.odb SPEF=$(STAGE_SIGNOFF)/parasitics/$$corner.spef \
	    MODE=$$mode CORNER=$$corner STAGE=6_final STAGE_TABLE=build/checks/stage_timing.csv \
	    $(OPENROAD) flow/stage_timing.tcl > build/checks/stage_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 build/checks/stage_timing_$${mode}_$$corner.log; exit 1; }; \
	  grep '^stage_timing: ' build/checks/stage_timing_$${mode}_$$corner.log; \
	done; done
	python3 scripts/stage_table.py --table build/checks/stage_timing.csv --stage 6_final --signoff $(STAGE_SIGNOFF)/report.json

# The comparison must fail on a row 2 ps from sign-off and on a missing row
stage-timing-selftest:
	@echo "== stage_table on a table that differs from sign-off, expecting a failure"
	@if python3 scripts/stage_table.py --table tests/cases/stage_timing_bad.csv --stage 6_final \
	    --signoff tests/cases/stage_report.json; then \
	  echo "stage-timing-selftest: the comparison passed a bad table"; exit 1; \
	else \
	  echo "stage-timing-selftest: the comparison failed the bad table, as it must"; \
	fi
	@python3 scripts/stage_table.py --table tests/cases/stage_timing_good.csv --stage 6_final \
	    --signoff tests/cases/stage_report.json

# The whole run's verdict must fail on a level that says FAIL and on a
# missing status
.PHONY: signoff-verdict-selftest
signoff-verdict-selftest:
	@echo "== signoff verdict with one level at FAIL, expecting a failure"
	@if python3 scripts/signoff_verdict.py tests/cases/verdict_pass.json tests/cases/verdict_fail.json \
	  tests/cases/verdict_status_ok.txt tests/cases/verdict_status_ok.txt; then \
	  echo "signoff-verdict-selftest: a FAIL verdict passed"; exit 1; fi
	@echo "== signoff verdict with a missing status file, expecting a failure"
	@if python3 scripts/signoff_verdict.py tests/cases/verdict_pass.json tests/cases/verdict_pass.json \
	  tests/cases/verdict_status_ok.txt tests/cases/missing_status.txt; then \
	  echo "signoff-verdict-selftest: a missing status passed"; exit 1; fi
	@echo "== signoff verdict on passing inputs"
	@python3 scripts/signoff_verdict.py tests/cases/verdict_pass.json tests/cases/verdict_pass.json \
	  tests/cases/verdict_status_ok.txt tests/cases/verdict_status_ok.txt
	@echo "signoff-verdict-selftest: failed both bad inputs, passed the good one"
