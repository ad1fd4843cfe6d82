# pcbf_top, included by flow/Makefile after pcbf_part

pcbf_top_cores := 4

# Detailed routing took 35 min for its first pass at 4 threads
pcbf_top_route_cores := 8
# The final stage routes the long wires again (long_wires.tcl) and runs two ECOs
pcbf_top_final_cores := 8
pcbf_top_rtl := rtl/pcbf_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
pcbf_top_views := $(pcbf_part_results)/pcbf_part.lef $(pcbf_part_results)/pcbf_part_slow.lib \
	$(pcbf_part_results)/pcbf_part_fast.lib
pcbf_top_synth := $(pcbf_top_rtl) $(pcbf_top_views) constraints/pcbf_top.func.sdc constraints/longlife.tcl \
	flow/pcbf_top/config.mk flow/pcbf_top/synth.mk flow/pcbf_top/synth_keep_registers.tcl
pcbf_top_floorplan := flow/pcbf_top/floorplan.mk flow/pcbf_top/geometry.tcl flow/pcbf_top/die.tcl \
	flow/pcbf_top/floorplan.tcl flow/pcbf_top/pins.tcl flow/pcbf_top/macros.tcl flow/pcbf_top/regions.tcl \
	flow/pcbf_top/pdn.tcl flow/scripts/scan_swap.tcl
pcbf_top_place := flow/pcbf_top/place.mk flow/pcbf_top/place.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/port_buffers.tcl flow/scripts/supply_connect.tcl
pcbf_top_cts := flow/pcbf_top/layout.mk flow/pcbf_top/cts.mk flow/scripts/layer_rc.tcl \
	flow/scripts/cts_prepare.tcl flow/scripts/clock_gate_split.tcl \
	flow/scripts/macro_clocks.tcl flow/scripts/cts_repair.tcl flow/pcbf_top/cts_prepare.tcl \
	flow/pcbf_top/cts_repair.tcl flow/pcbf_top/clock_split.tcl flow/pcbf_top/clock_trunk.tcl flow/pcbf_top/partition_view.tcl flow/pcbf_top/geometry.tcl \
	flow/scripts/clock_arrival.tcl flow/scripts/clock_slew_repair.tcl
pcbf_top_route := flow/pcbf_top/route.mk flow/pcbf_top/grt_prepare.tcl flow/pcbf_top/fastroute.tcl \
	flow/pcbf_top/partition_view.tcl
pcbf_top_final := flow/pcbf_top/final.mk flow/pcbf_top/final.tcl flow/pcbf_top/final_eco.tcl flow/pcbf_top/port_skew.tcl \
	flow/pcbf_top/long_wires.tcl \
	flow/pcbf_top/fill.tcl flow/pcbf_top/clock_layers_eco.tcl flow/pcbf_top/port_reference.tcl /opt/signoff/sdc.tcl \
	flow/pcbf_top/net_names.tcl flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl \
	flow/scripts/clock_arrival.tcl flow/scripts/extract_spef.tcl

$(eval $(call design,pcbf_top))

# Synthesis of the top for CI, on the placed partition's views, in a folder of its own, so that CI
# needs no routed partition and leaves the top's own stages alone. The clean and the synthesis are
# two calls: under CI's make -j 2, one call took both goals side by side, found the last netlist up
# to date and then deleted it.
.PHONY: pcbf_top-ci-synth
pcbf_top-ci-synth: $(BUILD)/pcbf_part/views_place/pcbf_part.lef
	$(call orfs,pcbf_top,config) WORK_HOME=$(BUILD)/pcbf_top_ci PARTITION_VIEWS=$(BUILD)/pcbf_part/views_place \
	  clean_synth
	$(call orfs,pcbf_top,config) WORK_HOME=$(BUILD)/pcbf_top_ci PARTITION_VIEWS=$(BUILD)/pcbf_part/views_place \
	  synth

# The top reads the partition's views
$(BUILD)/pcbf_top/stamps/synth.digest: $(pcbf_part_results)/pcbf_part.lef

pcbf_top_results := $(BUILD)/pcbf_top/results/asap7/pcbf_top/base

# Placement report at SS with derates, and the channels' use at global route
.PHONY: pcbf_top-report
pcbf_top-report: $(BUILD)/pcbf_top/stamps/place.done
	cd $(ROOT) && STAGE_ODB=$(pcbf_top_results)/3_place.odb PARTITION_VIEWS=$(pcbf_part_results) \
	  REPORTS=$(BUILD)/pcbf_top/reports/asap7/pcbf_top/base \
	  openroad -no_splash -threads $(pcbf_top_cores) -exit flow/pcbf_top/report.tcl

# Supply feed points of the bumps, for the sign-off configuration's [power] sources
.PHONY: pcbf_top-bumps
pcbf_top-bumps: $(BUILD)/pcbf_top/stamps/floorplan.done
	cd $(ROOT) && openroad -no_init -no_splash -python -exit scripts/gen_bumps.py $(pcbf_top_results)/2_floorplan.odb \
	  $(BUILD)/pcbf_top/bumps.toml

# Pictures for runs/, on a virtual display: the placed top, and each level's final layout. They draw
# the database as it stands and build nothing.
.PHONY: pcbf_top-picture pcbf_top-final-picture pcbf_part-final-picture pcbf_top-eco-picture
pcbf_top-picture:
	cd $(ROOT) && STAGE_ODB=$(pcbf_top_results)/3_place.odb PICTURE=$(ROOT)/runs/pcbf_top-place.png \
	  xvfb-run -a openroad -no_init -no_splash -threads 1 -exit flow/scripts/picture.tcl

pcbf_top-final-picture:
	cd $(ROOT) && STAGE_ODB=$(pcbf_top_results)/6_final.odb PICTURE=$(ROOT)/runs/pcbf_top-final.png \
	  xvfb-run -a openroad -no_init -no_splash -threads 1 -exit flow/scripts/picture.tcl

pcbf_part-final-picture:
	cd $(ROOT) && STAGE_ODB=$(pcbf_part_results)/6_final.odb PICTURE=$(ROOT)/runs/pcbf_part-final.png \
	  xvfb-run -a openroad -no_init -no_splash -threads 1 -exit flow/scripts/picture.tcl

# An ECO's cells highlighted, in the area around them
pcbf_top-eco-picture:
	cd $(ROOT) && STAGE_ODB=$(BUILD)/pcbf_top/results/asap7/pcbf_top/$(ECO_NAME)/6_final.odb ECO_PATTERN='$(ECO_NAME)_*' \
	  PICTURE=$(ROOT)/runs/pcbf_top-$(ECO_NAME).png \
	  xvfb-run -a openroad -no_init -no_splash -threads 1 -exit flow/scripts/picture_eco.tcl

# A logic ECO on the released top's routed database, named by ECO_NAME (such as eco2), with its RTL
# change in ECO_PATCH, a patch on rtl/ and tb/ of the release (patch -p1). The patched RTL is a copy
# under build/eco/ECO_NAME/src, synthesized alone as the ECO's reference; the ECO runs in the final
# report's session of a variant of its own (eco.tcl), which then writes the final database, netlist,
# DEF and SPEF, and the GDS. No target of make ci, make flow or make signoff reaches it. ECO 1 was
# made with it on release 1.0 (record 28) and is part of the RTL since release 2.0.
ECO_NAME ?=
ECO_PATCH ?=
pcbf_top_eco_cores := 4
pcbf_top_eco_src := $(BUILD)/eco/$(ECO_NAME)/src
pcbf_top_eco_synth = $(sort $(wildcard $(pcbf_top_eco_src)/rtl/*.sv $(pcbf_top_eco_src)/rtl/lib/*.sv \
	$(pcbf_top_eco_src)/rtl/top/*.sv)) $(pcbf_top_views) constraints/pcbf_top.func.sdc constraints/longlife.tcl \
	flow/pcbf_top/config.mk flow/pcbf_top/synth.mk flow/pcbf_top/synth_keep_registers.tcl \
	flow/pcbf_top_eco/config.mk $(ECO_PATCH)

.PHONY: pcbf_top-eco-src
pcbf_top-eco-src:
	test -n "$(ECO_NAME)" -a -s "$(ECO_PATCH)" || { echo "ECO_NAME and ECO_PATCH must name the ECO and its patch"; exit 1; }
	rm -rf $(pcbf_top_eco_src) && mkdir -p $(pcbf_top_eco_src)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(pcbf_top_eco_src)/
	patch -d $(pcbf_top_eco_src) -p1 -s --no-backup-if-mismatch < $(abspath $(ECO_PATCH))

$(eval $(call stage,pcbf_top_eco,synth,,clean_synth synth,config))
$(BUILD)/pcbf_top_eco/stamps/synth.digest: pcbf_top-eco-src $(pcbf_part_results)/pcbf_part.lef

pcbf_top_eco_results := $(BUILD)/pcbf_top/results/asap7/pcbf_top/$(ECO_NAME)
# The ECO's repair on its new nets aims as the final stage's ECO does, 10 ps over setup at SS with
# the aged clock derate, and 5 ps over hold. Its delay stages are timed one at a time: in top-eco1-4,
# counted at a fixed delay, one endpoint's hold came out 0.07 ps at FF once routed. With a margin of
# 10, sign-off read no changed endpoint's hold under 13.4 ps at FF (top-eco1-7), against 6.7 ps in
# the stage's own report, which applies the aged clock derate at FF too.
pcbf_top_eco_setup_margin := 10
pcbf_top_eco_hold_margin := 5
pcbf_top_eco_inputs := flow/pcbf_top/eco.tcl flow/pcbf_top/eco_patch.py flow/scripts/eco_route.tcl \
	flow/scripts/extract_spef.tcl flow/pcbf_top/final.mk flow/pcbf_top/layout.mk

$(BUILD)/pcbf_top/stamps/$(ECO_NAME).digest: $(BUILD)/pcbf_top/stamps/final.done $(BUILD)/pcbf_top_eco/stamps/synth.done FORCE
	@( cat $(BUILD)/pcbf_top/stamps/final.digest $(BUILD)/pcbf_top_eco/stamps/synth.digest && \
	   cd $(ROOT) && sha256sum $(pcbf_top_eco_inputs) && \
	   echo "NUM_CORES=$(pcbf_top_final_cores) margins $(pcbf_top_eco_setup_margin) $(pcbf_top_eco_hold_margin)" ) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/pcbf_top/stamps/$(ECO_NAME).done: $(BUILD)/pcbf_top/stamps/$(ECO_NAME).digest
	rm -rf $(pcbf_top_eco_results) $(BUILD)/pcbf_top/logs/asap7/pcbf_top/$(ECO_NAME) \
	  $(BUILD)/pcbf_top/reports/asap7/pcbf_top/$(ECO_NAME)
	mkdir -p $(pcbf_top_eco_results)
	cp $(pcbf_top_results)/6_final.odb $(pcbf_top_eco_results)/6_1_fill.odb
	cp $(pcbf_top_results)/6_final.sdc $(pcbf_top_eco_results)/6_1_fill.sdc
	cp $(pcbf_top_results)/6_final.sdc $(pcbf_top_eco_results)/5_route.sdc
	$(call orfs,pcbf_top,layout,final) FLOW_VARIANT=$(ECO_NAME) PRE_FINAL_REPORT_TCL=$(ROOT)/flow/pcbf_top/eco.tcl \
	  ECO_NAME=$(ECO_NAME) ECO_RELEASED_NETLIST=$(pcbf_top_results)/1_2_yosys.v \
	  ECO_RELEASED_SPEF=$(pcbf_top_results)/6_final.spef \
	  ECO_PATCHED_NETLIST=$(BUILD)/pcbf_top_eco/results/asap7/pcbf_top/base/1_2_yosys.v \
	  ECO_AGED_CLOCK_DERATE=1.124 ECO_FLOW_CLOCK_DERATE=1.05 ECO_SETUP_MARGIN=$(pcbf_top_eco_setup_margin) \
	  ECO_HOLD_MARGIN=$(pcbf_top_eco_hold_margin) \
	  do-6_final.sdc do-6_report
	$(call orfs,pcbf_top,layout,final) FLOW_VARIANT=$(ECO_NAME) do-gds
	touch $@

.PHONY: pcbf_top-eco
pcbf_top-eco: $(BUILD)/pcbf_top/stamps/$(ECO_NAME).done
