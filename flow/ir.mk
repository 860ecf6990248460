# Static IR drop in scan shift

.PHONY: port-shift-ir cluster-shift-ir shift-ir-selftest ir-map-selftest

SHIFT_IR := python3 scripts/shift_ir.py
IR_THREADS ?= 4

# The analysis reads the database that the shift simulation ran on, so that
# every net of the activity window is found
SHIFT_IR_ODB_igr_port ?= $(SHIFT_ODB_igr_port)
SHIFT_IR_ODB_igr_cluster ?= $(SHIFT_ODB_igr_cluster)

# Simulate again whenever the database is newer than its activity window
build/scan/igr_port_activity/shift.vcd: $(SHIFT_ODB_igr_port)
	$(MAKE) --no-print-directory port-shift-activity
build/scan/igr_cluster_activity/shift.vcd: $(SHIFT_ODB_igr_cluster) $(SHIFT_ODB_igr_port)
	$(MAKE) --no-print-directory cluster-shift-activity

port-shift-ir: build/scan/igr_port_activity/shift.vcd
	THREADS=$(IR_THREADS) $(SHIFT_IR) igr_port --odb $(SHIFT_IR_ODB_igr_port)

# The partitions draw their own shift power, which the partition's report
# gives, so run port-shift-ir first. The bumps are those of the grid's record
# (SHIFT_IR_SOURCES=record), or the bump sites worked out afresh on the
# database's grid (sites).
SHIFT_IR_SOURCES ?= record
cluster-shift-ir: build/scan/igr_cluster_activity/shift.vcd
	THREADS=$(IR_THREADS) $(SHIFT_IR) igr_cluster --odb $(SHIFT_IR_ODB_igr_cluster) --sources $(SHIFT_IR_SOURCES)

# The analysis must fail a missing activity window, an unreadable database
# and a limit that no grid meets
shift-ir-selftest: build/scan/igr_port_activity/shift.vcd
	@mkdir -p build/ir/selftest
	@echo "== shift IR without an activity window, expecting a failure"
	$(SHIFT_IR) igr_port --odb $(SHIFT_IR_ODB_igr_port) --activity build/ir/selftest/no_activity \
	  --work build/ir/selftest/no_activity_work --report build/ir/selftest/no_activity.json --expect-fail 'missing .*shift.vcd'
	@echo "== shift IR on an empty database, expecting a failure"
	@: > build/ir/selftest/empty.odb
	THREADS=$(IR_THREADS) $(SHIFT_IR) igr_port --odb build/ir/selftest/empty.odb \
	  --work build/ir/selftest/empty_work --report build/ir/selftest/empty.json --expect-fail 'openroad stopped'
	@echo "== shift IR against a limit of 0.001%, expecting a failure"
	THREADS=$(IR_THREADS) $(SHIFT_IR) igr_port --odb $(SHIFT_IR_ODB_igr_port) --limit 0.001 \
	  --work build/ir/selftest/tight_work --report build/ir/selftest/tight.json --expect-fail 'VDD drop .* over 0.001%.*VSS drop'

# The IR picture must fail a voltage file without a voltage column
ir-map-selftest:
	@mkdir -p build/ir/selftest
	@python3 scripts/ir_map.py tests/cases/ir_map_good.csv build/ir/selftest/good.png --supply 0.7 --die 100 40 --width 100
	@echo "== IR picture of a file without voltages, expecting a failure"
	@if python3 scripts/ir_map.py tests/cases/ir_map_bad.csv build/ir/selftest/bad.png --supply 0.7; then \
	  echo "ir-map-selftest: the picture was drawn from a file without voltages"; exit 1; \
	else \
	  echo "ir-map-selftest: the picture failed the bad file, as it must"; \
	fi

# Small drop pictures of each level in func (sign-off's analysis at 1.25
# times the workload peak) and in shift (the project's, on the shift
# simulation's activity), on VDD, for the documents; each is written by
# scripts/ir_map.py from the solver's voltage file and says so in the text
# that shows it. Run after sign-off and the shift IR of both levels.
.PHONY: ir-maps
IR_SUPPLY_V ?= 0.63
IR_DIE_igr_port := 121.230 333.720
IR_DIE_igr_cluster := 1041.822 363.420
IR_FUNC_igr_port ?= build/signoff/igr_port/ir/VDD.voltage.csv
IR_FUNC_igr_cluster ?= build/signoff/igr_cluster/ir/VDD.voltage.csv
IR_SHIFT_igr_port ?= build/ir/igr_port/VDD.voltage.csv
IR_SHIFT_igr_cluster ?= build/ir/igr_cluster/VDD.voltage.csv
IR_MAP_DIR ?= build/ir/maps
ir-maps:
	@for level in igr_port igr_cluster; do \
	  die="$(IR_DIE_igr_port)"; func=$(IR_FUNC_igr_port); shift=$(IR_SHIFT_igr_port); width=160; \
	  if [ $$level = igr_cluster ]; then die="$(IR_DIE_igr_cluster)"; func=$(IR_FUNC_igr_cluster); shift=$(IR_SHIFT_igr_cluster); width=640; fi; \
	  python3 scripts/ir_map.py $$func $(IR_MAP_DIR)/ir_$${level}_func.png --supply $(IR_SUPPLY_V) --die $$die --width $$width --label "$$level func VDD" || exit 1; \
	  python3 scripts/ir_map.py $$shift $(IR_MAP_DIR)/ir_$${level}_shift.png --supply $(IR_SUPPLY_V) --die $$die --width $$width --label "$$level shift VDD" || exit 1; \
	done
