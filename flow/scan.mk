# Scan chain stitching and shift simulation

.PHONY: port-stitch cluster-stitch port-shift-sim cluster-shift-sim \
  port-shift-sim-broken cluster-shift-sim-broken port-shift-activity cluster-shift-activity

# The placement stage stitches the chains right after global placement and
# writes the stitched database and the chain report beside its own result
port-stitch: build/igr_port/5_place.odb
cluster-stitch: build/igr_cluster/5_place.odb

# Databases that the shift simulation writes its netlists from
SHIFT_ODB_igr_port ?= build/igr_port/5_place.odb
SHIFT_ODB_igr_cluster ?= build/igr_cluster/5_place.odb

# Chain deliberately broken by the self-test of each level
BREAK_CHAIN_igr_port ?= 2
BREAK_CHAIN_igr_cluster ?= 9

SHIFT_SIM := python3 scripts/shift_sim.py

port-shift-sim: $(SHIFT_ODB_igr_port)
	$(SHIFT_SIM) igr_port --odb $(SHIFT_ODB_igr_port)

cluster-shift-sim: $(SHIFT_ODB_igr_cluster) $(SHIFT_ODB_igr_port)
	$(SHIFT_SIM) igr_cluster --odb $(SHIFT_ODB_igr_cluster) --block-odb $(SHIFT_ODB_igr_port)

# Show that a broken chain fails, and only that chain
port-shift-sim-broken: $(SHIFT_ODB_igr_port)
	$(SHIFT_SIM) igr_port --odb $(SHIFT_ODB_igr_port) --break-chain $(BREAK_CHAIN_igr_port) --expect-fail

cluster-shift-sim-broken: $(SHIFT_ODB_igr_cluster) $(SHIFT_ODB_igr_port)
	$(SHIFT_SIM) igr_cluster --odb $(SHIFT_ODB_igr_cluster) --block-odb $(SHIFT_ODB_igr_port) \
	  --break-chain $(BREAK_CHAIN_igr_cluster) --expect-fail

# Random data through every chain, with a VCD window for shift-mode IR
port-shift-activity: $(SHIFT_ODB_igr_port)
	$(SHIFT_SIM) igr_port --odb $(SHIFT_ODB_igr_port) --activity --work build/scan/igr_port_activity

cluster-shift-activity: $(SHIFT_ODB_igr_cluster) $(SHIFT_ODB_igr_port)
	$(SHIFT_SIM) igr_cluster --odb $(SHIFT_ODB_igr_cluster) --block-odb $(SHIFT_ODB_igr_port) \
	  --activity --work build/scan/igr_cluster_activity
