# ==============================================================================
# backend.mk : tile clock tree, routing, GDS, views and sign-off
# ==============================================================================
# Included by the root Makefile, which gives TILE, THREADS, OPENROAD,
# run_stage, stamp and TILE_SDC.

.PHONY: tile-backend tile-cts tile-global-route tile-grt-views tile-route tile-eco tile-eco-footprint tile-eco-buffers tile-final tile-gds tile-routed-picture \
        tile-congestion-map tile-final-views tile-signoff

PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
TILE_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TILE_GDS_CELLS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TILE_VIEW_FILES  := $(addprefix $(TILE)/views/,emu_tile.lef emu_tile.v emu_tile_ss.lib emu_tile_tt.lib emu_tile_ff.lib)

tile-backend: tile-grt-views tile-gds tile-routed-picture tile-congestion-map tile-final-views

# ==============================================================================
# Clock tree, routing and finish
# ==============================================================================
tile-cts: $(TILE)/6_cts.odb

$(TILE)/6_cts.odb: $(TILE)/5_place.odb $(call stamp,flow/scripts/tile_cts.tcl $(TILE_SDC))
	$(call run_stage,$(TILE)/logs/6_cts.log,flow/scripts/tile_cts.tcl)

tile-global-route: $(TILE)/7_1_grt.odb

$(TILE)/7_1_grt.odb: $(TILE)/6_cts.odb $(call stamp,flow/scripts/tile_global_route.tcl $(TILE_SDC))
	$(call run_stage,$(TILE)/logs/7_1_grt.log,flow/scripts/tile_global_route.tcl)

tile-route: $(TILE)/7_route.odb

$(TILE)/7_route.odb: $(TILE)/7_1_grt.odb $(call stamp,flow/scripts/tile_detail_route.tcl)
	$(call run_stage,$(TILE)/logs/7_route.log,flow/scripts/tile_detail_route.tcl)

# Timing repair on the routed tile, with its own extraction. Its detailed
# route needs about as much memory as the tile's own: run it alone or with
# few threads beside another route.
tile-eco: $(TILE)/7_2_eco.odb

$(TILE)/7_route.spef: $(TILE)/7_route.odb $(call stamp,flow/scripts/tile_eco_extract.tcl)
	$(call run_stage,$(TILE)/logs/7_2_eco_extract.log,flow/scripts/tile_eco_extract.tcl)

$(TILE)/7_2_eco.odb: $(TILE)/7_route.odb $(TILE)/7_route.spef $(call stamp,flow/scripts/tile_eco.tcl $(TILE_SDC))
	$(call run_stage,$(TILE)/logs/7_2_eco.log,flow/scripts/tile_eco.tcl)

# Slew repair in place (run r21): stronger cells of the same footprint, with
# a detailed route of the nets on them. The final database starts from it.
tile-eco-footprint: $(TILE)/7_3_eco.odb

$(TILE)/7_3_eco.odb: $(TILE)/7_2_eco.odb $(TILE)/7_route.spef $(call stamp,flow/scripts/tile_eco_footprint.tcl $(TILE_SDC))
	$(call run_stage,$(TILE)/logs/7_3_eco.log,flow/scripts/tile_eco_footprint.tcl)

# Buffers added (ECO_MODE = repair, runs r16 and r19) or grown (resize, run
# r20) with a detailed route of what they change. Outside the chain: no
# attempt routed clean.
tile-eco-buffers: $(TILE)/7_3_eco_buffers.odb

$(TILE)/7_3_eco_buffers.odb: $(TILE)/7_2_eco.odb $(TILE)/7_route.spef $(call stamp,flow/scripts/tile_eco_buffers.tcl $(TILE_SDC))
	ECO_LOG=$(TILE)/logs/7_3_eco_buffers.log $(call run_stage,$(TILE)/logs/7_3_eco_buffers.log,flow/scripts/tile_eco_buffers.tcl)

tile-final: $(TILE)/final.odb

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/7_3_eco.odb \
        $(call stamp,flow/scripts/tile_finish.tcl flow/scripts/dangling_ties.tcl)
	$(call run_stage,$(TILE)/logs/8_finish.log,flow/scripts/tile_finish.tcl)

# ==============================================================================
# GDS
# ==============================================================================
# The technology file's LEF paths count from the DEF's folder: from anywhere
# else the GDS loses its vias with only a warning. The memories have no GDS.
tile-gds: $(TILE)/final.gds

$(TILE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(TILE) --lef-files $(TILE_LEFS)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=emu_tile -rd in_def=$(TILE)/final.def \
	    -rd in_files='$(TILE_GDS_CELLS)' -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/9_gds.log 2>&1 || { tail -n 20 $(TILE)/logs/9_gds.log; exit 1; }
	! grep -q '^\[ERROR\]' $(TILE)/logs/9_gds.log

tile-routed-picture: $(TILE)/emu_tile_routed.png

# Drawn from the GDS by KLayout: the OpenROAD GUI leaves the routed tile's
# picture empty at this cell count.
$(TILE)/emu_tile_routed.png: $(TILE)/final.gds flow/scripts/gds_picture.py
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< $@ 600 > $(TILE)/logs/routed_picture.log 2>&1
	test -s $@ && test $$(stat -c %s $@) -lt 300000

tile-congestion-map: $(TILE)/pin_channel_congestion.png

$(TILE)/pin_channel_congestion.png: $(TILE)/7_1_grt.odb $(call stamp,flow/scripts/tile_views.tcl)
	VIEW=congestion QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -gui -exit \
	    flow/scripts/tile_views.tcl > $(TILE)/logs/congestion_map.log 2>&1
	test -s $@

# ==============================================================================
# Views of the global-routed tile
# ==============================================================================
# For the cluster's clock tree and routing, one session for each view.
tile-grt-views: $(addprefix $(TILE)/views_grt/,emu_tile.lef emu_tile_ss.lib emu_tile_ff.lib)

$(TILE)/views_grt/emu_tile.lef: $(TILE)/7_1_grt.odb $(call stamp,flow/scripts/tile_views.tcl flow/scripts/tile_abstract.tcl)
	@mkdir -p $(TILE)/views_grt
	VIEW=abstract VIEW_SOURCE=grt $(call run_stage,$(TILE)/logs/views_grt_abstract.log,flow/scripts/tile_views.tcl)

$(TILE)/views_grt/emu_tile_%.lib: $(TILE)/7_1_grt.odb \
        $(call stamp,flow/scripts/tile_views.tcl constraints/emu_tile_flow.sdc)
	@mkdir -p $(TILE)/views_grt
	VIEW=$(shell echo $* | tr a-z A-Z) VIEW_SOURCE=grt $(call run_stage,$(TILE)/logs/views_grt_$*.log,flow/scripts/tile_views.tcl)

# ==============================================================================
# Views
# ==============================================================================
# One session for each view, each with a single corner loaded.
tile-final-views: $(TILE_VIEW_FILES)

$(TILE)/views/emu_tile.lef: $(TILE)/final.odb $(call stamp,flow/scripts/tile_views.tcl flow/scripts/tile_abstract.tcl)
	@mkdir -p $(TILE)/views
	VIEW=abstract $(call run_stage,$(TILE)/logs/10_views_abstract.log,flow/scripts/tile_views.tcl)

$(TILE)/views/emu_tile.v: $(TILE)/final.v
	@mkdir -p $(TILE)/views
	cp $< $@

$(TILE)/views/emu_tile_%.lib: $(TILE)/final.odb $(TILE)/final.spef \
        $(call stamp,flow/scripts/tile_views.tcl constraints/emu_tile_flow.sdc)
	@mkdir -p $(TILE)/views
	VIEW=$(shell echo $* | tr a-z A-Z) $(call run_stage,$(TILE)/logs/10_views_$*.log,flow/scripts/tile_views.tcl)

# ==============================================================================
# Sign-off
# ==============================================================================
tile-signoff: $(TILE)/final.gds $(TILE)/final.odb
	signoff run signoff/emu_tile.toml -j $(THREADS) $(SIGNOFF_ARGS)
