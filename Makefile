# LENTICEL-IGR build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP := python3 scripts/stamp.py

RTL := $(sort $(wildcard rtl/*.sv))
# Synthesis reads every RTL file and elaborates the level's own hierarchy. The
# partition's stamp leaves out the files of the cluster's top alone, so that
# an edit there does not rebuild the partition; the synth stamp fails if a
# partition file names one of their modules.
CLUSTER_ONLY_RTL := rtl/igr_cluster.sv rtl/igr_test_ctrl.sv rtl/igr_clock_gate.sv rtl/igr_ahb.sv rtl/igr_top_regs.sv rtl/igr_xbar_retime.sv
CLUSTER_ONLY_MODULES := $(basename $(notdir $(CLUSTER_ONLY_RTL)))
RTL_igr_port := $(filter-out $(CLUSTER_ONLY_RTL),$(RTL))
RTL_igr_cluster := $(RTL)
SESSION := flow/kit.tcl flow/load.tcl
BACKEND := flow/kit.tcl flow/corners.tcl

PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
CLOCK_HOOK_igr_port := flow/sram_clock.tcl
# Each level's final database comes from the ECO stages on its routes:
# threshold swaps, then slew repair (and at the partition the SRAM clock
# chains), then delay cells or buffers at the last hold misses
FINAL_SOURCE_igr_port := 7_5_hold_eco
FINAL_SOURCE_igr_cluster := 7_5_hold_eco
CLOCK_HOOK_igr_cluster := flow/partition_clock.tcl
CLOCK_PREPARE_igr_cluster := flow/clock_spine.tcl

# Views of the placed partition that the cluster takes as a trial abstract
VIEWS_igr_port :=
VIEWS_igr_cluster := build/igr_port/views/igr_port.lef $(foreach corner,ss tt ff,build/igr_port/views/igr_port_$(corner).lib)

.PHONY: port-views port-cts port-route port-final port-gds cluster-cts cluster-route cluster-final cluster-gds
.PHONY: port-synth port-floorplan port-pdn port-scan port-global port-place port-constraints port-check check-selftest port-image port-abstract \
  cluster-synth cluster-floorplan cluster-pdn cluster-scan cluster-place cluster-image FORCE
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

port-synth: build/igr_port/1_synth.v
port-cts: build/igr_port/6_cts.odb
port-route: build/igr_port/7_route.odb
port-final: build/igr_port/6_final.odb
port-gds: build/igr_port/6_final.gds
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
port-image: build/igr_port/layout_6_final.png
port-abstract: $(VIEWS_igr_cluster)

cluster-synth: build/igr_cluster/1_synth.v
cluster-floorplan: build/igr_cluster/2_floorplan.odb
cluster-pdn: build/igr_cluster/3_pdn.odb
cluster-scan: build/igr_cluster/4_scan.odb
cluster-place: build/igr_cluster/5_place.odb
cluster-cts: build/igr_cluster/6_cts.odb
cluster-route: build/igr_cluster/7_route.odb
cluster-final: build/igr_cluster/6_final.odb
cluster-gds: build/igr_cluster/6_final.gds
cluster-image: build/igr_cluster/layout_6_final.png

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
RTL_SPLIT_CHECK = if grep -nwE '$(subst $(eval) ,|,$(CLUSTER_ONLY_MODULES))' $(RTL_igr_port); then \
	  echo "rtl split: a partition file names a module of the cluster's top; list its file for the partition too"; exit 1; \
	fi
build/%/stamps/synth.sha: FORCE
	@$(RTL_SPLIT_CHECK)
	@$(STAMP) $@ flow/synth.tcl flow/kit.tcl flow/$*.cfg.tcl $(RTL_$*)

# The partition's RTL list, and its check on a file that names a module of the
# cluster's top, which must fail
.PHONY: rtl-split-check rtl-split-selftest
rtl-split-check:
	@$(RTL_SPLIT_CHECK)
	@echo "rtl split: no partition file names a module of the cluster's top ($(words $(RTL_igr_port)) files)"
rtl-split-selftest:
	@mkdir -p build/checks
	@printf 'module rtl_split_bad;\n  igr_test_ctrl u_test ();\nendmodule\n' > build/checks/rtl_split_bad.sv
	@if $(MAKE) --no-print-directory rtl-split-check RTL_igr_port=build/checks/rtl_split_bad.sv; then \
	  echo "rtl-split-selftest: the check passed a partition file that names igr_test_ctrl"; exit 1; \
	else \
	  echo "rtl-split-selftest: the check failed the bad file, as it must"; \
	fi
build/%/stamps/floorplan.sha: FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/$*.floorplan.tcl flow/$*.cfg.tcl $(SESSION) $(wildcard flow/sdc/$*.*)
# The cluster's grid puts its top straps under the bump sites
PDN_INPUTS_igr_cluster := flow/bump_points.tcl
build/%/stamps/pdn.sha: FORCE
	@$(STAMP) $@ flow/pdn.tcl flow/$*.pdn.tcl flow/$*.cfg.tcl $(PDN_INPUTS_$*) $(SESSION)
build/%/stamps/scan.sha: FORCE
	@$(STAMP) $@ flow/scan_swap.tcl flow/$*.cfg.tcl $(SESSION)
build/%/stamps/place.sha: FORCE
	@$(STAMP) $@ flow/place.tcl flow/place_groups.tcl flow/place_middle.tcl flow/place_repair.tcl flow/scan_stitch.tcl flow/$*.cfg.tcl $(SESSION) $(wildcard flow/sdc/$*.*)
build/%/stamps/cts.sha: FORCE
	@$(STAMP) $@ flow/cts.tcl flow/clock_leaves.tcl flow/clock_arrival.tcl $(CLOCK_HOOK_$*) $(CLOCK_PREPARE_$*) flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/global.sha: FORCE
	@$(STAMP) $@ flow/global_route.tcl flow/$*.route.tcl flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/route.sha: FORCE
	@$(STAMP) $@ flow/route.tcl flow/$*.route.tcl $(wildcard flow/$*.droute.tcl) flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/route_fix.sha: FORCE
	@$(STAMP) $@ flow/route_fix.tcl flow/$*.route.tcl $(wildcard flow/$*.droute.tcl) $(wildcard flow/$*.route_fix.tcl) flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/eco.sha: FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_apply.tcl flow/$*.eco.tcl flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/clock_eco.sha: FORCE
	@$(STAMP) $@ flow/clock_eco.tcl flow/$*.clock_eco.tcl flow/$*.route.tcl flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/hold_eco.sha: FORCE
	@$(STAMP) $@ flow/hold_eco.tcl flow/stage_timing.tcl flow/$*.hold_eco.tcl flow/$*.route.tcl flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/final.sha: FORCE
	@$(STAMP) $@ flow/final.tcl flow/clock_arrival.tcl flow/$*.cfg.tcl flow/$*.backend.tcl $(BACKEND) $(wildcard flow/sdc/$*.*)
build/%/stamps/gds.sha: FORCE
	@$(STAMP) $@ flow/gds.mk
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
build/%/5_1_stitch.odb: build/%/4_scan.odb build/%/stamps/place.sha
	$(call run,$(OPENROAD) flow/place.tcl,5_place_global)
build/%/5_place.odb: build/%/5_1_stitch.odb build/%/stamps/place.sha
	$(call run,$(OPENROAD) flow/place_repair.tcl,5_place)

build/%/6_cts.odb: build/%/5_place.odb build/%/stamps/cts.sha $$(VIEWS_$$*)
	$(call run,$(OPENROAD) flow/cts.tcl,6_cts)
build/%/7_2_repair.odb: build/%/6_cts.odb build/%/stamps/global.sha
	$(call run,$(OPENROAD) flow/global_route.tcl,7_global)
build/%/7_1_droute.odb: build/%/7_2_repair.odb build/%/stamps/route.sha
	$(call run,$(OPENROAD) flow/route.tcl,7_route)
build/%/7_route.odb: build/%/7_1_droute.odb build/%/stamps/route_fix.sha
	$(call run,$(OPENROAD) flow/route_fix.tcl,7_route_fix)
build/%/7_3_eco.odb: build/%/7_route.odb build/%/stamps/eco.sha
	$(call run,$(OPENROAD) flow/eco.tcl,7_eco)
	$(call run,$(OPENROAD) flow/eco_apply.tcl,7_eco_apply)
build/%/7_4_clock_eco.odb: build/%/7_3_eco.odb build/%/stamps/clock_eco.sha
	$(call run,$(OPENROAD) flow/clock_eco.tcl,7_clock_eco)
build/%/7_5_hold_eco.odb: build/%/7_4_clock_eco.odb build/%/stamps/hold_eco.sha
	$(call run,$(OPENROAD) flow/hold_eco.tcl,7_hold_eco)
build/%/6_final.odb: build/%/$$(FINAL_SOURCE_$$*).odb build/%/stamps/final.sha
	$(call run,FINAL_SOURCE=$(FINAL_SOURCE_$*) $(OPENROAD) flow/final.tcl,8_final)

# The GDS stage, in a file of its own so that its stamp covers its recipe only
include flow/gds.mk

# Floorplan and scan figures of the placed design, for scripts/check_floorplan.py
build/%/reports/floorplan.json: build/%/5_place.odb build/%/stamps/report.sha
	$(call run,$(OPENROAD) flow/report_floorplan.tcl,6_report)

# Layout picture of the placed design
build/%/layout_5_place.png: build/%/5_place.odb build/%/stamps/image.sha
	$(call run,IMAGE_STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,6_image_place)
build/%/layout_6_final.png: build/%/6_final.odb build/%/stamps/image.sha
	$(call run,IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,11_image)

# Hand-off views of the partition, each timing view in a session of its own.
# VIEW_SOURCE=6_cts gives trial views, so the cluster can start early.
VIEW_SOURCE ?= 6_final
export VIEW_SOURCE
build/igr_port/views/igr_port.lef: build/igr_port/$(VIEW_SOURCE).odb build/igr_port/stamps/abstract.sha
	$(call run,$(OPENROAD) flow/abstract.tcl,10_abstract,igr_port)
build/igr_port/views/igr_port_%.lib: build/igr_port/$(VIEW_SOURCE).odb build/igr_port/stamps/abstract.sha
	$(call run,CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/timing_model.tcl,10_timing_model_$*,igr_port)

# The cluster's hand-off views, from its final database
build/igr_cluster/views/igr_cluster.lef: build/igr_cluster/6_final.odb build/igr_cluster/stamps/abstract.sha
	$(call run,VIEW_SOURCE=6_final $(OPENROAD) flow/abstract.tcl,10_abstract,igr_cluster)
build/igr_cluster/views/igr_cluster_%.lib: build/igr_cluster/6_final.odb build/igr_cluster/stamps/abstract.sha
	$(call run,VIEW_SOURCE=6_final CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/timing_model.tcl,10_timing_model_$*,igr_cluster)
.PHONY: cluster-views
cluster-views: build/igr_cluster/views/igr_cluster.lef $(foreach corner,ss tt ff,build/igr_cluster/views/igr_cluster_$(corner).lib) build/igr_cluster/6_final.gds
	@cp build/igr_cluster/6_final.v build/igr_cluster/views/igr_cluster.v
	@cp build/igr_cluster/6_final.spef build/igr_cluster/views/igr_cluster.spef
	@cp build/igr_cluster/6_final.sdc build/igr_cluster/views/igr_cluster.sdc
	@cp build/igr_cluster/6_final.gds build/igr_cluster/views/igr_cluster.gds
	@ls build/igr_cluster/views

# Hand-off set: abstract, timing views, netlist, parasitics and constraints
port-views: $(VIEWS_igr_cluster) build/igr_port/6_final.gds
	@cp build/igr_port/6_final.v build/igr_port/views/igr_port.v
	@cp build/igr_port/6_final.spef build/igr_port/views/igr_port.spef
	@cp build/igr_port/6_final.sdc build/igr_port/views/igr_port.sdc
	@cp build/igr_port/6_final.gds build/igr_port/views/igr_port.gds
	@ls build/igr_port/views

# Bump record of the cluster, from its grid's straps. Sign-off reads the
# committed copy as power.sources; the target fails while the two differ.
.PHONY: cluster-bumps
build/igr_cluster/reports/bumps.toml: build/igr_cluster/3_pdn.odb flow/bumps.tcl flow/bump_points.tcl
	$(call run,BUMPS_OUT=$@ $(OPENROAD) flow/bumps.tcl,3_bumps,igr_cluster)
cluster-bumps: build/igr_cluster/reports/bumps.toml
	@cmp -s $< signoff/igr_cluster.bumps.toml || { echo "bumps: signoff/igr_cluster.bumps.toml differs from the grid's record $<; copy it over"; exit 1; }
	@echo "bumps: signoff/igr_cluster.bumps.toml matches the grid"

# Sign-off of both levels from a clean checkout, then the project's own checks.
# A level's verdict does not stop the rest: the cluster is built and judged,
# and every own check runs, whatever the partition's verdict, and `signoff`
# fails at its end unless both levels say SIGNOFF PASS and the own checks
# pass. The flat timing reads the cluster's sign-off parasitics, so it runs
# after the cluster's sign-off; the other own checks run beside it.
.PHONY: signoff port-signoff cluster-signoff own-checks port-signoff-run cluster-signoff-run \
  own-checks-beside own-checks-flat
signoff: port-signoff-run cluster-signoff-run own-checks-beside own-checks-flat handoff
	@python3 scripts/signoff_verdict.py build/signoff/igr_port/report.json build/signoff/igr_cluster/report.json \
	  build/checks/own/beside.status build/checks/own/flat.status
port-signoff-run: build/igr_port/6_final.gds port-views
	-signoff run signoff/igr_port.toml -j $(THREADS) --out build/signoff/igr_port
cluster-signoff-run: build/igr_cluster/6_final.gds cluster-views port-signoff-run cluster-bumps
	-signoff run signoff/igr_cluster.toml -j $(THREADS) --out build/signoff/igr_cluster
own-checks-beside: build/igr_port/6_final.gds build/igr_cluster/6_final.gds
	@mkdir -p build/checks/own
	-python3 scripts/own_checks.py --only four_state_reset,shift_simulation_final,shift_ir,layout_report; \
	  echo $$? > build/checks/own/beside.status
own-checks-flat: build/igr_port/6_final.gds build/igr_cluster/6_final.gds cluster-signoff-run
	@mkdir -p build/checks/own
	-python3 scripts/own_checks.py --only flat_timing; echo $$? > build/checks/own/flat.status

# Each level alone, failing on its verdict
port-signoff: build/igr_port/6_final.gds port-views
	signoff run signoff/igr_port.toml -j $(THREADS) --out build/signoff/igr_port
cluster-signoff: build/igr_cluster/6_final.gds cluster-views cluster-bumps
	@test -f build/signoff/igr_port/report.json || { echo "cluster-signoff: run make port-signoff first; the levels check reads its report"; exit 1; }
	signoff run signoff/igr_cluster.toml -j $(THREADS) --out build/signoff/igr_cluster
own-checks: build/igr_port/6_final.gds build/igr_cluster/6_final.gds
	python3 scripts/own_checks.py

include flow/scan.mk
include flow/checks.mk
include flow/flat.mk
include flow/ir.mk
include model/model.mk
include flow/handoff.mk
