# Hand-off set of both levels and the scan chain table

.PHONY: handoff handoff-selftest handoff-sdc-selftest chain-table chain-table-check chain-table-selftest

HANDOFF := build/handoff
HANDOFF_RUN ?= local
HANDOFF_LEVELS := igr_port igr_cluster
HANDOFF_MODES := func capture shift
HANDOFF_MANIFEST := python3 scripts/handoff_manifest.py
HANDOFF_SDC_CHECK := python3 scripts/check_handoff_sdc.py
CHAIN_TABLE := python3 scripts/chain_table.py

# A level's views: the abstract and timing views from the view targets, the
# GDS from its stage, the netlist and parasitics that the final stage writes
# beside its database, and each mode's constraints at each corner, written
# from the final database with every budget resolved against the level's own
# clock tree. A new file removes the manifest, which no longer describes the
# folder.
define handoff_level
$(HANDOFF)/$(1)/$(1).lef: build/$(1)/views/$(1).lef
	@mkdir -p $$(@D) && rm -f $(HANDOFF)/manifest.csv
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D) && rm -f $(HANDOFF)/manifest.csv
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(@D) && rm -f $(HANDOFF)/manifest.csv
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: build/$(1)/6_final.odb
	@mkdir -p $$(@D) && rm -f $(HANDOFF)/manifest.csv
	cp build/$(1)/6_final.v $$@
$(HANDOFF)/$(1)/$(1).spef: build/$(1)/6_final.odb
	@mkdir -p $$(@D) && rm -f $(HANDOFF)/manifest.csv
	cp build/$(1)/6_final.spef $$@
$(HANDOFF)/$(1)/$(1).%.sdc: build/$(1)/6_final.odb flow/handoff_sdc.tcl $(wildcard flow/sdc/$(1).*)
	@mkdir -p $$(@D) build/$(1)/logs && rm -f $(HANDOFF)/manifest.csv
	@echo "== handoff constraints $(1) $$*"
	@DESIGN=$(1) MODE=$$(basename $$*) CORNER=$$(subst .,,$$(suffix $$*)) SDC_OUT=$$@ $(OPENROAD) flow/handoff_sdc.tcl \
	  > build/$(1)/logs/10_handoff_sdc_$$*.log 2>&1 || { tail -20 build/$(1)/logs/10_handoff_sdc_$$*.log; rm -f $$@; exit 1; }
	@grep -E '^handoff_sdc: ' build/$(1)/logs/10_handoff_sdc_$$*.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

HANDOFF_CORNERS := ss tt ff
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef _ss.lib _tt.lib _ff.lib .v .spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=.$(mode).%.sdc)))) \
  $(HANDOFF)/chains.rst

# The chain table goes with the views only while it matches their netlists
$(HANDOFF)/chains.rst: doc/chains.rst build/igr_port/6_final.odb build/igr_cluster/6_final.odb
	@mkdir -p $(@D) && rm -f $(HANDOFF)/manifest.csv
	$(CHAIN_TABLE) --check $<
	cp $< $@

# Each constraint file must read on its own with its level's netlist and
# Liberty, and the manifest fails on a missing or empty view, and names it
handoff: $(HANDOFF_FILES)
	$(HANDOFF_SDC_CHECK) $(HANDOFF)
	$(HANDOFF_MANIFEST) $(HANDOFF) --run $(HANDOFF_RUN)

# Build a scratch hand-off of one-line files, which must pass, then empty
# one view and remove another, each of which must fail
HANDOFF_SCRATCH := build/checks/handoff
handoff-selftest:
	@rm -rf $(HANDOFF_SCRATCH)
	@for file in $$($(HANDOFF_MANIFEST) --list); do \
	  mkdir -p $(HANDOFF_SCRATCH)/$$(dirname $$file); echo view > $(HANDOFF_SCRATCH)/$$file; \
	done
	@echo "== handoff_manifest on a complete scratch folder"
	@$(HANDOFF_MANIFEST) $(HANDOFF_SCRATCH) --run selftest > $(HANDOFF_SCRATCH).log 2>&1 \
	  || { cat $(HANDOFF_SCRATCH).log; echo "handoff-selftest: the manifest failed a complete folder"; exit 1; }
	@tail -1 $(HANDOFF_SCRATCH).log
	@: > $(HANDOFF_SCRATCH)/igr_cluster/igr_cluster.spef
	@echo "== handoff_manifest with an empty igr_cluster.spef, expecting a failure"
	@if $(HANDOFF_MANIFEST) $(HANDOFF_SCRATCH) --run selftest > $(HANDOFF_SCRATCH).log 2>&1; then \
	  cat $(HANDOFF_SCRATCH).log; echo "handoff-selftest: the manifest passed an empty view"; exit 1; \
	fi
	@cat $(HANDOFF_SCRATCH).log
	@grep -q 'empty spef view of igr_cluster: $(HANDOFF_SCRATCH)/igr_cluster/igr_cluster.spef' $(HANDOFF_SCRATCH).log \
	  || { echo "handoff-selftest: the failure does not name the empty file"; exit 1; }
	@echo view > $(HANDOFF_SCRATCH)/igr_cluster/igr_cluster.spef
	@rm $(HANDOFF_SCRATCH)/igr_port/igr_port.lef
	@echo "== handoff_manifest without igr_port.lef, expecting a failure"
	@if $(HANDOFF_MANIFEST) $(HANDOFF_SCRATCH) --run selftest > $(HANDOFF_SCRATCH).log 2>&1; then \
	  cat $(HANDOFF_SCRATCH).log; echo "handoff-selftest: the manifest passed a missing view"; exit 1; \
	fi
	@cat $(HANDOFF_SCRATCH).log
	@grep -q 'missing lef view of igr_port: $(HANDOFF_SCRATCH)/igr_port/igr_port.lef' $(HANDOFF_SCRATCH).log \
	  || { echo "handoff-selftest: the failure does not name the missing file"; exit 1; }
	@echo "handoff-selftest: the manifest failed the empty and the missing view, as it must"
	@$(MAKE) --no-print-directory handoff-sdc-selftest

# The constraint check must pass a file that reads on its own, and fail one
# that names a pin the netlist lacks and one that sources the project's files
HANDOFF_SDC_CASE := --netlist tests/cases/handoff_tiny.v --top handoff_tiny
handoff-sdc-selftest:
	@echo "== constraint check on a file that reads on its own"
	@$(HANDOFF_SDC_CHECK) --sdc tests/cases/handoff_good.sdc $(HANDOFF_SDC_CASE) \
	  || { echo "handoff-sdc-selftest: the check failed a good file"; exit 1; }
	@for case in bad_pin sourced; do \
	  echo "== constraint check on tests/cases/handoff_$$case.sdc, expecting a failure"; \
	  if $(HANDOFF_SDC_CHECK) --sdc tests/cases/handoff_$$case.sdc $(HANDOFF_SDC_CASE); then \
	    echo "handoff-sdc-selftest: the check passed tests/cases/handoff_$$case.sdc"; exit 1; \
	  fi; \
	done
	@echo "handoff-sdc-selftest: the check passed the good file and failed both bad ones, as it must"

# Write the chain table from the final netlists that are there; this builds
# nothing, so that the check stays cheap
chain-table:
	$(CHAIN_TABLE) --out doc/chains.rst

chain-table-check:
	$(CHAIN_TABLE) --check doc/chains.rst

# The check must fail on a table with one flop count changed
CHAIN_TABLE_STALE := build/checks/chain_table/chains_stale.rst
chain-table-selftest:
	@mkdir -p $(dir $(CHAIN_TABLE_STALE))
	@sed -E '0,/ [0-9],[0-9]{3} /s// 9,999 /' doc/chains.rst > $(CHAIN_TABLE_STALE)
	@! cmp -s doc/chains.rst $(CHAIN_TABLE_STALE) || { echo "chain-table-selftest: no flop count to change"; exit 1; }
	@echo "== chain table check on a table with one flop count changed, expecting a failure"
	@if $(CHAIN_TABLE) --check $(CHAIN_TABLE_STALE); then \
	  echo "chain-table-selftest: the check passed a stale table"; exit 1; \
	else \
	  echo "chain-table-selftest: the check failed the stale table, as it must"; \
	fi
