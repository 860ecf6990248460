# GDS stage: its stamp (build/LEVEL/stamps/gds.sha) hashes this file, so
# an edit elsewhere in the Makefile does not restream a level's GDS.

# Views and layouts that the GDS merge takes
KLAYOUT := klayout
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x32.lef
KIT_GDS := $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LEFS_igr_port :=
LEFS_igr_cluster := build/igr_port/views/igr_port.lef
GDS_igr_port :=
GDS_igr_cluster := build/igr_port/6_final.gds

# Stream the routed DEF with the cells' layouts; the kit's SRAMs have no
# layout and stay empty
build/%/6_final.gds: build/%/6_final.odb build/%/stamps/gds.sha $$(GDS_$$*) $$(LEFS_$$*)
	@echo "== 9_gds $*"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --reference-dir build/$* --lef-files $(KIT_LEFS) $(LEFS_$*)
	@GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(KIT_GDS) $(GDS_$*)" -rd seal_file= -rd out_file=build/$*/6_final.partial.gds \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > build/$*/logs/9_gds.log 2>&1 || { tail -20 build/$*/logs/9_gds.log; exit 1; }
	@mv build/$*/6_final.partial.gds $@
	@grep -E 'ERROR|WARNING' build/$*/logs/9_gds.log | head -20 || true
