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
