# LENTICEL-IGR build

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP := python3 scripts/stamp.py

RTL := $(sort $(wildcard rtl/*.sv))
SESSION := flow/kit.tcl flow/load.tcl

# Views of the placed partition that the cluster takes as a trial abstract
VIEWS_igr_port :=
VIEWS_igr_cluster := build/igr_port/views/igr_port.lef $(foreach corner,ss tt ff,build/igr_port/views/igr_port_$(corner).lib)

.PHONY: port-synth port-floorplan port-pdn port-scan port-global port-place port-constraints port-check check-selftest port-image port-abstract \
  cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-image FORCE
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

port-synth: build/igr_port/1_synth.v
port-floorplan: build/igr_port/2_floorplan.odb
port-pdn: build/igr_port/3_pdn.odb
port-scan: build/igr_port/4_scan.odb
port-place: build/igr_port/5_place.odb

# Global placement is written as 5_1_global.odb on the way to the placed database
port-global: build/igr_port/5_place.odb

# Every mode's constraints match and time everything, macros are legal, supplies connected
port-constraints: build/igr_port/5_place.odb
	@for mode in func capture shift flow; do \
	  echo "== constraints igr_port $$mode"; \
	  DESIGN=igr_port SDC_MODE=$$mode $(OPENROAD) flow/check_constraints.tcl > build/igr_port/logs/8_check_$$mode.log 2>&1 \
	    || { tail -20 build/igr_port/logs/8_check_$$mode.log; exit 1; }; \
	  grep -E '^check: ' build/igr_port/logs/8_check_$$mode.log; \
	done
port-check: build/igr_port/reports/floorplan.json
	python3 scripts/check_floorplan.py $< build/igr_port/reports/scan_chains.json

# The floorplan check must fail on a bad report: a wrong utilization, pins on
# the wrong edge, unbalanced and repeated chains
check-selftest:
	@echo "== check_floorplan on deliberately bad reports, expecting a failure"
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.json tests/cases/scan_chains_bad.json; then \
	  echo "check-selftest: the check passed a bad report"; exit 1; \
	else \
	  echo "check-selftest: the check failed the bad report, as it must"; \
	fi
port-image: build/igr_port/layout.png
port-abstract: $(VIEWS_igr_cluster)

cluster-synth: build/igr_cluster/1_synth.v
cluster-floorplan: build/igr_cluster/2_floorplan.odb
cluster-pdn: build/igr_cluster/3_pdn.odb
cluster-scan: build/igr_cluster/4_scan.odb
cluster-place: build/igr_cluster/5_place.odb
cluster-image: build/igr_cluster/layout.png

# Run one tool session for a level (the pattern's, or the one named third)
# with its log, echo the flow's own progress lines, and show the end of the
# log when it fails
define run
	@mkdir -p build/$(or $(3),$*)/logs build/$(or $(3),$*)/reports $(@D)
	@echo "== $(2) $(or $(3),$*)"
	@DESIGN=$(or $(3),$*) $(1) > build/$(or $(3),$*)/logs/$(2).log 2>&1 || { tail -40 build/$(or $(3),$*)/logs/$(2).log; exit 1; }
	@grep -E '^[a-z_]+: ' build/$(or $(3),$*)/logs/$(2).log || true
endef

# Stage inputs, stamped by content
build/%/stamps/synth.sha: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/kit.tcl flow/$*.cfg.tcl $(RTL)
build/%/stamps/floorplan.sha: FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/$*.floorplan.tcl flow/$*.cfg.tcl $(SESSION) $(wildcard flow/sdc/$*.*)
build/%/stamps/pdn.sha: FORCE
	@$(STAMP) $@ flow/pdn.tcl flow/$*.pdn.tcl flow/$*.cfg.tcl $(SESSION)
build/%/stamps/scan.sha: FORCE
	@$(STAMP) $@ flow/scan_swap.tcl flow/$*.cfg.tcl $(SESSION)
build/%/stamps/place.sha: FORCE
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl flow/$*.cfg.tcl $(SESSION) $(wildcard flow/sdc/$*.*)
build/%/stamps/report.sha: FORCE
	@$(STAMP) $@ flow/report_floorplan.tcl flow/$*.cfg.tcl $(SESSION) $(wildcard flow/sdc/$*.*)
build/%/stamps/image.sha: FORCE
	@$(STAMP) $@ flow/image.tcl flow/$*.cfg.tcl $(SESSION)
build/%/stamps/abstract.sha: FORCE
	@$(STAMP) $@ flow/abstract.tcl flow/timing_model.tcl flow/$*.cfg.tcl $(SESSION) $(wildcard flow/sdc/$*.*)

# Stages
build/%/1_synth.v: build/%/stamps/synth.sha $$(VIEWS_$$*)
	$(call run,$(YOSYS) -l $(@D)/logs/1_synth.full.log -c flow/synth.tcl,1_synth)
build/%/2_floorplan.odb: build/%/1_synth.v build/%/stamps/floorplan.sha $$(VIEWS_$$*)
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
build/%/3_pdn.odb: build/%/2_floorplan.odb build/%/stamps/pdn.sha
	$(call run,$(OPENROAD) flow/pdn.tcl,3_pdn)
build/%/4_scan.odb: build/%/3_pdn.odb build/%/stamps/scan.sha
	$(call run,$(OPENROAD) flow/scan_swap.tcl,4_scan)
build/%/5_place.odb: build/%/4_scan.odb build/%/stamps/place.sha
	$(call run,$(OPENROAD) flow/place.tcl,5_place)

# Floorplan and scan figures of the placed design, for scripts/check_floorplan.py
build/%/reports/floorplan.json: build/%/5_place.odb build/%/stamps/report.sha
	$(call run,$(OPENROAD) flow/report_floorplan.tcl,6_report)

# Layout picture of the placed design
build/%/layout.png: build/%/5_place.odb build/%/stamps/image.sha
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,6_image)

# Trial abstract of the placed partition, each view in a session of its own
build/igr_port/views/igr_port.lef: build/igr_port/5_place.odb build/igr_port/stamps/abstract.sha
	$(call run,$(OPENROAD) flow/abstract.tcl,7_abstract,igr_port)
build/igr_port/views/igr_port_%.lib: build/igr_port/5_place.odb build/igr_port/stamps/abstract.sha
	$(call run,CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/timing_model.tcl,7_timing_model_$*,igr_port)

include flow/scan.mk
include model/model.mk
