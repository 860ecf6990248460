# Flat timing across the hierarchy

.PHONY: flat-timing flat-timing-final flat-timing-placed flat-timing-selftest

FLAT_TIMING := python3 scripts/flat_timing.py
FLAT_OPENROAD := openroad -no_init -no_splash -exit -threads 1

# Sign-off results of both levels
FLAT_TOP ?= build/signoff/igr_cluster
FLAT_PORT ?= build/signoff/igr_port
NETLIST_TOP ?= $(FLAT_TOP)/layout/final.v
NETLIST_PORT ?= $(FLAT_PORT)/layout/final.v
SPEF_TOP_SS ?= $(FLAT_TOP)/parasitics/SS.spef
SPEF_TOP_FF ?= $(FLAT_TOP)/parasitics/FF.spef
SPEF_PORT_SS ?= $(FLAT_PORT)/parasitics/SS.spef
SPEF_PORT_FF ?= $(FLAT_PORT)/parasitics/FF.spef

# Two sessions at a time with two threads each
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_OPTIONS := --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

flat-timing:
	$(FLAT_TIMING) $(FLAT_OPTIONS) --netlist-top $(NETLIST_TOP) --netlist-port $(NETLIST_PORT) \
	  --spef-top SS=$(SPEF_TOP_SS) --spef-top FF=$(SPEF_TOP_FF) \
	  --spef-port SS=$(SPEF_PORT_SS) --spef-port FF=$(SPEF_PORT_FF) --out build/flat

# Final netlists of the flow itself, whose one SPEF a level serves both corners
FLAT_FINAL_TOP := build/igr_cluster/6_final
FLAT_FINAL_PORT := build/igr_port/6_final

flat-timing-final:
	$(FLAT_TIMING) $(FLAT_OPTIONS) --netlist-top $(FLAT_FINAL_TOP).v --netlist-port $(FLAT_FINAL_PORT).v \
	  --spef-top SS=$(FLAT_FINAL_TOP).spef --spef-top FF=$(FLAT_FINAL_TOP).spef \
	  --spef-port SS=$(FLAT_FINAL_PORT).spef --spef-port FF=$(FLAT_FINAL_PORT).spef --out build/flat/final

# Placed netlists, timed with ideal clocks and without parasitics
FLAT_PLACED := build/flat/placed

$(FLAT_PLACED)/%.v: build/%/5_place.odb
	@mkdir -p $(@D)
	@echo "== netlist of the placed $*"
	@SCAN_ODB=$< SCAN_NETLIST=$@ $(FLAT_OPENROAD) tests/scan/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }

FLAT_PLACED_NETLISTS := --netlist-top $(FLAT_PLACED)/igr_cluster.v --netlist-port $(FLAT_PLACED)/igr_port.v

flat-timing-placed: $(FLAT_PLACED)/igr_cluster.v $(FLAT_PLACED)/igr_port.v
	$(FLAT_TIMING) $(FLAT_OPTIONS) $(FLAT_PLACED_NETLISTS) --no-spef --out $(FLAT_PLACED)

# The flat timing must fail on a missing SPEF, on SPEF files that annotate
# only the clock input, and on a core clock cut to 100 ps
flat-timing-selftest: $(FLAT_PLACED)/igr_cluster.v $(FLAT_PLACED)/igr_port.v
	@echo "== flat timing with a missing SPEF, expecting a failure"
	$(FLAT_TIMING) $(FLAT_OPTIONS) $(FLAT_PLACED_NETLISTS) --corners SS --modes func \
	  --spef-top SS=tests/flat/missing.spef --spef-port SS=tests/flat/igr_port_clock_only.spef \
	  --out build/flat/selftest/missing --expect-fail missing-input
	@echo "== flat timing with SPEF files of the clock input alone, expecting a failure"
	$(FLAT_TIMING) $(FLAT_OPTIONS) $(FLAT_PLACED_NETLISTS) --corners SS --modes func --clocks ideal \
	  --spef-top SS=tests/flat/igr_cluster_clock_only.spef --spef-port SS=tests/flat/igr_port_clock_only.spef \
	  --out build/flat/selftest/clock_only --expect-fail annotation
	@echo "== flat timing with the core clock cut to 100 ps, expecting negative setup slack"
	$(FLAT_TIMING) $(FLAT_OPTIONS) $(FLAT_PLACED_NETLISTS) --corners SS --modes func --no-spef \
	  --sdc-dir tests/flat --out build/flat/selftest/period --expect-fail negative-setup
