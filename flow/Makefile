# ORFS for each level of Arnsberg-PCBF
#
# Each stage keeps a digest of its inputs: the files it reads, the settings given on ORFS's command
# line, and the digest of the stage before it. The digest file is rewritten only when its content
# changes, so make's dates follow content, and a stage is redone only when what it reads changed.
# Every stage saves its database under build/DESIGN/results.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD := $(ROOT)/build

# The platform's list is replaced here, because it overwrites one given in a design's config.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Yosys's abc hangs with a long TMPDIR
export TMPDIR := /tmp

# Settings through placement are in config.mk, and layout.mk adds those of the later stages, so that
# a change to the clock tree or routing does not redo synthesis. $(1) design, $(2) settings file
orfs = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/$(2).mk WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(call cores,$(1),$(3)) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Threads of a stage: DESIGN_STAGE_cores where it is set, else DESIGN_cores. $(1) design, $(2) stage
cores = $(or $($(1)_$(2)_cores),$($(1)_cores))

# pcbf_part
pcbf_part_cores := 6

# Detailed routing took 2 h 54 min at 6 threads (runs/14-routing.rst)
pcbf_part_route_cores := 10
pcbf_part_rtl := rtl/pcbf_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(sort $(wildcard $(ROOT)/rtl/part/*.sv))
pcbf_part_synth := $(pcbf_part_rtl) constraints/pcbf_part.func.sdc constraints/longlife.tcl \
	flow/pcbf_part/config.mk flow/pcbf_part/synth.mk
pcbf_part_floorplan := flow/pcbf_part/floorplan.mk flow/pcbf_part/pins.tcl flow/pcbf_part/macros.tcl \
	flow/pcbf_part/pdn.tcl flow/scripts/scan_swap.tcl
pcbf_part_place := flow/pcbf_part/place.mk flow/scripts/scan_stitch.tcl flow/scripts/port_buffers.tcl \
	flow/scripts/supply_connect.tcl
pcbf_part_cts := flow/pcbf_part/layout.mk flow/pcbf_part/cts.mk flow/scripts/layer_rc.tcl \
	flow/scripts/cts_prepare.tcl flow/scripts/clock_gate_split.tcl \
	flow/scripts/macro_clocks.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_slew_repair.tcl
pcbf_part_route := flow/pcbf_part/route.mk flow/pcbf_part/fastroute.tcl flow/scripts/clock_layers.tcl \
	flow/scripts/grt_repair.tcl
pcbf_part_final := flow/pcbf_part/final.mk flow/scripts/vt_swap.tcl flow/scripts/extract_spef.tcl

# A stage of a design: $(1) design, $(2) stage, $(3) stage before it, $(4) ORFS targets, $(5) settings file
define stage
$(BUILD)/$(1)/stamps/$(2).digest: $(if $(3),$(BUILD)/$(1)/stamps/$(3).done) FORCE
	@mkdir -p $$(@D)
	@( $(if $(3),cat $(BUILD)/$(1)/stamps/$(3).digest &&) \
	   cd $(ROOT) && sha256sum $$(patsubst $(ROOT)/%,%,$$($(1)_$(2))) && \
	   echo "DONT_USE_CELLS=$(DONT_USE_CELLS) NUM_CORES=$(call cores,$(1),$(2))" ) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).digest
	$$(call orfs,$(1),$(5),$(2)) $(4)
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
endef

define design
$(eval $(call stage,$(1),synth,,clean_synth synth,config))
$(eval $(call stage,$(1),floorplan,synth,clean_floorplan do-floorplan,config))
$(eval $(call stage,$(1),place,floorplan,clean_place do-place,config))
$(eval $(call stage,$(1),cts,place,clean_cts do-cts,layout))
$(eval $(call stage,$(1),route,cts,clean_route do-route,layout))
$(eval $(call stage,$(1),final,route,clean_finish do-finish do-gds,layout))

.PHONY: clean-$(1)
clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

$(eval $(call design,pcbf_part))

# Abstract and timing views of the partition for the top, one corner a session, from the routed
# partition. PART_VIEWS_FROM=place or cts gives views of the placed partition or of its clock tree,
# with estimated wires, for early work on the top.
PART_VIEWS_FROM ?= final
pcbf_part_results := $(BUILD)/pcbf_part/results/asap7/pcbf_part/base
pcbf_part_placed := $(pcbf_part_results)/3_place.odb
pcbf_part_view_source = $(if $(filter place,$(PART_VIEWS_FROM)),VIEW_ODB=$(pcbf_part_placed),\
	$(if $(filter cts,$(PART_VIEWS_FROM)),VIEW_ODB=$(pcbf_part_results)/4_cts.odb VIEW_PROPAGATED=1,\
	VIEW_ODB=$(pcbf_part_results)/6_final.odb VIEW_SPEF=$(pcbf_part_results)/6_final.spef))

# The placed partition's views go to a folder of their own, which only CI's synthesis of the top reads.
pcbf_part_views := $(if $(filter place,$(PART_VIEWS_FROM)),$(BUILD)/pcbf_part/views_place,$(pcbf_part_results))

$(pcbf_part_views)/pcbf_part.lef: $(BUILD)/pcbf_part/stamps/$(PART_VIEWS_FROM).done \
		$(ROOT)/flow/scripts/partition_views.tcl $(ROOT)/flow/scripts/view_checks.py \
		$(ROOT)/constraints/pcbf_part.func.sdc $(ROOT)/constraints/longlife.tcl
	mkdir -p $(@D)
	cd $(ROOT) && for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(pcbf_part_view_source) VIEWS=$(@D) \
	  openroad -no_splash -threads 1 -exit flow/scripts/partition_views.tcl \
	    > $(BUILD)/pcbf_part/logs/asap7/pcbf_part/base/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: pcbf_part-views
pcbf_part-views: $(pcbf_part_views)/pcbf_part.lef

# The VDD via stacks that pdngen left out, added to the routed partition (runs/19-part-misses.rst), in
# a variant of its own. Its output has not been through sign-off.
.PHONY: pcbf_part-stacks
pcbf_part-stacks:
	mkdir -p $(BUILD)/pcbf_part/results/asap7/pcbf_part/stacks
	cd $(ROOT) && ECO_IN_ODB=$(pcbf_part_results)/6_final.odb \
	  ECO_OUT_ODB=$(BUILD)/pcbf_part/results/asap7/pcbf_part/stacks/6_final.odb \
	  openroad -no_splash -threads 1 -exit flow/scripts/supply_stacks.tcl

# Placement report at SS with derates
.PHONY: pcbf_part-report
pcbf_part-report: $(BUILD)/pcbf_part/stamps/place.done
	cd $(ROOT) && STAGE_ODB=$(pcbf_part_placed) SDC=constraints/pcbf_part.func.sdc \
	  openroad -no_splash -threads 1 -exit flow/scripts/stage_report.tcl

-include $(ROOT)/flow/pcbf_top/run.mk

.PHONY: FORCE
FORCE:
