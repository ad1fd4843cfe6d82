# Arnsberg-PCBF: CI, flow, sign-off and hand-off views

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := ci

# Yosys's abc hangs with a long TMPDIR
export TMPDIR := /tmp

THREADS ?= 2
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run
SIGNOFF_ARGS ?=
SIGNOFF := signoff run -j $(THREADS) $(SIGNOFF_ARGS)
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit
FLOW := $(MAKE) --no-print-directory -f flow/Makefile

PART_RESULTS := build/pcbf_part/results/asap7/pcbf_part/base
TOP_RESULTS := build/pcbf_top/results/asap7/pcbf_top/base
PART_PLACED := $(PART_RESULTS)/3_place.odb
TOP_PLACED := $(TOP_RESULTS)/3_place.odb
TOP_FINAL := $(TOP_RESULTS)
TOP_SYNTH := build/pcbf_top_ci/results/asap7/pcbf_top/base/1_2_yosys.v
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcbf_top.json"))["files"]))')
CI := build/ci
FAULTS := build/faults

.PHONY: ci bench mutants early early-part early-top flow flow-place bumps views doc-tables integration-sdc
.PHONY: signoff signoff-part signoff-top signoff-part-run signoff-top-run final-checks checks faults
.PHONY: check-floorplan-part check-floorplan-top check-reset-xprop slvt-share-part slvt-share-top channel-width
.PHONY: fault-floorplan fault-reset-xprop fault-slvt-share fault-channel-width
.PHONY: final-shares scan-shift-part scan-shift-top clock-layers-part clock-layers-top flat-timing
.PHONY: fault-scan-shift fault-clock-layers fault-flat-timing fault-view-vs-flat fault-notch-trial fault-check-package
.PHONY: fault-top-views fault-handoff clock-slew-part clock-slew-top fault-clock-slew

# CI
ci: early bench mutants check-reset-xprop check-floorplan-part slvt-share-part faults

bench:
	$(SIGNOFF) signoff/pcbf_part.toml --only lock,design,bench,coverage --out $(CI)/pcbf_part.bench
	$(SIGNOFF) signoff/pcbf_top.toml --only lock,design,bench,coverage --out $(CI)/pcbf_top.bench

mutants: bench
	$(SIGNOFF) signoff/pcbf_part.toml --only mutants --out $(CI)/pcbf_part.mutants
	$(SIGNOFF) signoff/pcbf_top.toml --only mutants --out $(CI)/pcbf_top.mutants

early: early-part early-top

# The placed partition also goes through macros and grid, so that an illegal macro or an
# unconnected supply fails CI as well.
early-part: flow-place
	$(SIGNOFF) signoff/pcbf_part.toml --early $(PART_PLACED) --out $(CI)/pcbf_part.early
	$(SIGNOFF) signoff/pcbf_part.toml --only macros,grid -D stage=3_place --out $(CI)/pcbf_part.placed

# The top is judged on its synthesized netlist until CI places it.
early-top: flow-place
	$(SIGNOFF) signoff/pcbf_top.toml --early $(TOP_SYNTH) --out $(CI)/pcbf_top.early

# Flow, one call each, so that no two runs share a stage
flow-place:
	$(FLOW) PART_VIEWS_FROM=place pcbf_part-place pcbf_part-views pcbf_top-ci-synth

flow:
	$(FLOW) pcbf_part-final pcbf_part-views pcbf_top-final

flow-%:
	$(FLOW) $*

# Feed points of the top's bumps for the sign-off's IR drop. The swig line is a warning that
# openroad's Python prints on standard output at exit.
bumps: flow-pcbf_top-floorplan
	( echo "[power]"; openroad -python -no_init -no_splash -exit scripts/gen_bumps.py $(TOP_RESULTS)/2_floorplan.odb \
	  | grep -v "^swig/python" ) > signoff/pcbf_top.bumps.toml

# Own checks
checks: check-floorplan-part check-floorplan-top check-reset-xprop slvt-share-part slvt-share-top channel-width

check-floorplan-part: flow-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(PART_PLACED)

check-floorplan-top: flow-pcbf_top-place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(TOP_PLACED)

slvt-share-part: flow-place
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(PART_PLACED)

slvt-share-top: flow-pcbf_top-place
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(TOP_PLACED)

channel-width: flow-pcbf_top-place
	$(OPENROAD_PYTHON) scripts/channel_width.py $(TOP_PLACED)

check-reset-xprop:
	scripts/check_reset_xprop.sh build/reset_xprop $(TOP_RTL)

# Each own check fails on its fault case with the finding named here.
expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "FAIL: the check passed a bad input"; exit 1; fi; \
	grep -m 1 -e $(3) $(2) || { cat $(2); echo "FAIL: the check did not find $(3)"; exit 1; }

faults: fault-floorplan fault-reset-xprop fault-slvt-share fault-channel-width fault-scan-shift \
	fault-clock-layers fault-flat-timing fault-view-vs-flat

fault-floorplan: flow-place
	mkdir -p $(FAULTS)
	for fault in turned_bank west_pin broken_chain; do \
	  $(OPENROAD_PYTHON) tests/cases/floorplan_faults.py $$fault $(PART_PLACED) $(FAULTS)/floorplan_$$fault.odb; \
	done
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FAULTS)/floorplan_turned_bank.odb,$(FAULTS)/floorplan_turned_bank.log,'turned by 90 degrees')
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FAULTS)/floorplan_west_pin.odb,$(FAULTS)/floorplan_west_pin.log,'on west')
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FAULTS)/floorplan_broken_chain.odb,$(FAULTS)/floorplan_broken_chain.log,'forks or breaks')

fault-reset-xprop:
	mkdir -p $(FAULTS)
	$(call expect_failure,scripts/check_reset_xprop.sh $(FAULTS)/reset_xprop tests/cases/reset_xprop_unreset_valid.sv,$(FAULTS)/reset_xprop.log,'m_axis_tvalid is unknown')
	$(call expect_failure,scripts/check_reset_xprop.sh $(FAULTS)/reset_xprop_ones tests/cases/reset_xprop_unreset_enable.sv,$(FAULTS)/reset_xprop_ones.log,'failed assertions of the RTL from a start of ones')

fault-slvt-share:
	mkdir -p $(FAULTS)
	$(OPENROAD_PYTHON) tests/cases/slvt_overuse.py $(FAULTS)/slvt_overuse.odb
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/slvt_share.py $(FAULTS)/slvt_overuse.odb,$(FAULTS)/slvt_overuse.log,'75.0% of cells are SLVT')

fault-channel-width:
	mkdir -p $(FAULTS)
	$(OPENROAD_PYTHON) tests/cases/channel_width_wide.py $(FAULTS)/channel_width_wide.odb
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/channel_width.py $(FAULTS)/channel_width_wide.odb,$(FAULTS)/channel_width_wide.log,'is 20.00 um')

# One database with a broken chain and two crossed chains, each with its finding
fault-scan-shift: flow-place
	mkdir -p $(FAULTS)
	$(OPENROAD_PYTHON) tests/cases/scan_chain_faults.py $(PART_PLACED) $(FAULTS)/scan_chain_faults.odb
	$(call expect_failure,THREADS=$(THREADS) scripts/scan_shift.sh $(FAULTS)/scan_shift $(FAULTS)/scan_chain_faults.odb,$(FAULTS)/scan_shift.log,'scan_out\[1\] returns no pattern')
	grep -m 1 -e 'scan_out\[4\] returns the pattern of scan_in\[6\]' $(FAULTS)/scan_shift.log \
	  || { echo "FAIL: the check did not find the crossed chains"; exit 1; }

fault-clock-layers:
	mkdir -p $(FAULTS)
	$(OPENROAD_PYTHON) tests/cases/clock_layers_low.py $(FAULTS)/clock_layers_low.odb
	$(call expect_failure,$(OPENROAD_PYTHON) scripts/clock_layers.py $(FAULTS)/clock_layers_low.odb,$(FAULTS)/clock_layers_low.log,'17.2% of the non-leaf clock wire')

fault-flat-timing: case = $(FAULTS)/flat_timing_unannotated
fault-flat-timing:
	mkdir -p $(FAULTS)
	python3 tests/cases/flat_timing_unannotated.py $(case)
	$(call expect_failure,scripts/flat_timing.sh $(case) $(case)/pcbf_top.v $(case)/pcbf_top.spef $(case)/pcbf_part.v $(case)/pcbf_part.spef $(case)/pcbf_top.sdc,$(case).log,'4 drivers without parasitics')

# The top's abstract with the notch covered, made from the hand-over package's LEF
fault-notch-trial:
	mkdir -p $(FAULTS)
	python3 tests/cases/notch_covered_lef.py $(HANDOFF)/pcbf_top/pcbf_top.lef $(FAULTS)/notch_covered.lef
	$(call expect_failure,scripts/notch_trial.sh $(FAULTS)/notch_covered.lef $(FAULTS)/notch_trial,$(FAULTS)/notch_trial.log,'u_relay overlaps u_pcbf_top')

fault-view-vs-flat: case = $(FAULTS)/view_vs_flat_optimistic
fault-view-vs-flat:
	mkdir -p $(FAULTS)
	python3 tests/cases/view_vs_flat_optimistic.py $(case)
	$(call expect_failure,python3 scripts/view_vs_flat.py $(case) slow,$(case).log,'u_part3/bc_data\[50\] hold 42.4 ps on the views')
	grep -m 1 -e 'input scan_in hold 18.3 ps on the views and -13.4 ps flat' $(case).log \
	  || { echo "FAIL: the check did not find the input ports' hold apart"; exit 1; }

# Full sign-off, outside CI: every level rebuilt, then the command and the own checks, each run
# to its end. The partition's sign-off runs beside the top's flow, started from the shell: a make -j
# would reach ORFS, whose GDS step then ran ahead of the DEF it reads. The top's run needs the
# partition's whole run in its default folder.
signoff:
	$(FLOW) pcbf_part-final pcbf_part-views
	status=0; \
	  $(MAKE) signoff-part-run > build/signoff_part_run.log 2>&1 & part=$$!; \
	  $(FLOW) pcbf_top-final || status=1; \
	  wait $$part || status=1; cat build/signoff_part_run.log; \
	  $(MAKE) -k signoff-top-run check-floorplan-part check-floorplan-top final-checks || status=1; \
	  exit $$status

signoff-part: flow
	$(SIGNOFF) signoff/pcbf_part.toml

signoff-top: signoff-part
	$(SIGNOFF) signoff/pcbf_top.toml

signoff-part-run:
	$(SIGNOFF) signoff/pcbf_part.toml

signoff-top-run:
	$(SIGNOFF) signoff/pcbf_top.toml

final-checks: final-shares scan-shift-part scan-shift-top clock-layers-part clock-layers-top flat-timing \
	clock-slew-part clock-slew-top fault-clock-slew

# SLVT share, channels and the four-state reset check, each run even when another check fails
final-shares:
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(PART_RESULTS)/6_final.odb
	$(OPENROAD_PYTHON) scripts/slvt_share.py $(TOP_FINAL)/6_final.odb
	$(OPENROAD_PYTHON) scripts/channel_width.py $(TOP_FINAL)/6_final.odb
	scripts/check_reset_xprop.sh build/reset_xprop $(TOP_RTL)

# Scan shift, clock layers and flat timing on the final databases
scan-shift-part:
	THREADS=$(THREADS) scripts/scan_shift.sh build/scan_shift/pcbf_part $(PART_RESULTS)/6_final.odb

scan-shift-top:
	THREADS=$(THREADS) scripts/scan_shift.sh build/scan_shift/pcbf_top $(PART_RESULTS)/6_final.odb \
	  $(TOP_FINAL)/6_final.odb

clock-layers-part:
	$(OPENROAD_PYTHON) scripts/clock_layers.py $(PART_RESULTS)/6_final.odb

clock-layers-top:
	$(OPENROAD_PYTHON) scripts/clock_layers.py $(TOP_FINAL)/6_final.odb

# Clock-path slew against the SDC's limit in each mode at each corner, which sign-off's slew check
# leaves out (scripts/clock_slew.tcl)
clock-slew-part:
	scripts/clock_slew.sh build/clock_slew/pcbf_part $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef pcbf_part

clock-slew-top:
	scripts/clock_slew.sh build/clock_slew/pcbf_top $(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.spef pcbf_top \
	  $(PART_RESULTS)

# The routed partition with a BUFx2 for one leaf buffer of its clock tree
fault-clock-slew:
	mkdir -p $(FAULTS)
	$(OPENROAD_PYTHON) tests/cases/clock_slew_weak_leaf.py $(PART_RESULTS)/6_final.odb $(FAULTS)/clock_slew_weak_leaf.odb
	$(call expect_failure,scripts/clock_slew.sh $(FAULTS)/clock_slew $(FAULTS)/clock_slew_weak_leaf.odb $(PART_RESULTS)/6_final.spef pcbf_part,$(FAULTS)/clock_slew.log,'clock pins over 60 ps')

flat-timing:
	TOP_ODB=$(TOP_FINAL)/6_final.odb PARTITION_VIEWS=$(PART_RESULTS) \
	  scripts/flat_timing.sh build/flat_timing $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef \
	  $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef

# Outline, macro and pin tables of the integration notes, from the final top
doc-tables:
	$(OPENROAD_PYTHON) scripts/outline_table.py $(TOP_RESULTS)/6_final.odb doc/outline_table.inc

# Hand-off views from the flow's outputs. The top's views are written with their models and tables
# beside them, and only the views go into the package.
HANDOFF := build/handoff
TOP_VIEWS := build/handoff_views

views: flow
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pcbf_part $(HANDOFF)/pcbf_top
	cp $(PART_RESULTS)/pcbf_part.lef $(PART_RESULTS)/pcbf_part_{slow,typical,fast}.lib $(HANDOFF)/pcbf_part/
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner FINAL_ODB=$(TOP_FINAL)/6_final.odb FINAL_SPEF=$(TOP_FINAL)/6_final.spef \
	  PARTITION_VIEWS=$(PART_RESULTS) VIEWS=$(TOP_VIEWS) \
	  openroad -no_splash -threads 1 -exit scripts/top_views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	  grep "^top_view_checks: .* PASS" $(TOP_VIEWS)/views_$$corner.log; \
	  cp $(TOP_VIEWS)/pcbf_top_$$corner.lib $(HANDOFF)/pcbf_top/; \
	done
	TOP_ODB=$(TOP_FINAL)/6_final.odb ABSTRACT_LEF=$(HANDOFF)/pcbf_top/pcbf_top.lef \
	  openroad -no_splash -threads 1 -exit scripts/top_abstract.tcl > $(TOP_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/abstract.log; exit 1; }
	scripts/notch_trial.sh $(HANDOFF)/pcbf_top/pcbf_top.lef build/notch_trial
	cp $(PART_RESULTS)/6_final.{gds,v,spef,sdc} $(HANDOFF)/pcbf_part/
	cp $(TOP_FINAL)/6_final.{gds,v,spef,sdc} $(HANDOFF)/pcbf_top/
	cp constraints/pcbf_part.func.sdc constraints/pcbf_part.shift.sdc $(HANDOFF)/pcbf_part/
	cp constraints/longlife.tcl $(HANDOFF)/
	$(MAKE) --no-print-directory integration-sdc
	cp $(PART_RESULTS)/pcbf_part_slow.lib $(PART_RESULTS)/pcbf_part_fast.lib scripts/icg_liberty.sh $(HANDOFF)/pcbf_top/
	scripts/check_package.sh $(HANDOFF)/pcbf_top build/check_package

# The top's SDCs for integration, with the reference registers of the top's timing on the views
HANDOFF_WORK := build/handoff_work

integration-sdc:
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner WORK=$(HANDOFF_WORK) TOP_ODB=$(TOP_FINAL)/6_final.odb TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  TOP_SDC=constraints/pcbf_top.func.sdc PARTITION_VIEWS=$(PART_RESULTS) \
	  openroad -no_splash -threads 1 -exit scripts/view_timing.tcl > $(HANDOFF_WORK)/view_timing_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/view_timing_$$corner.log; exit 1; }; \
	done
	OUT=$(HANDOFF)/pcbf_top WORK=$(HANDOFF_WORK)/integration TOP_NETLIST=$(TOP_FINAL)/6_final.v \
	  TOP_SPEF=$(TOP_FINAL)/6_final.spef PARTITION_VIEWS=$(PART_RESULTS) REFERENCE=$(HANDOFF_WORK) \
	  sta -no_splash -threads 1 -exit scripts/integration_sdc.tcl

# A top view's model with one constraint 5 ps more optimistic than the top's own timing
fault-top-views: case = $(FAULTS)/top_view_optimistic
fault-top-views:
	mkdir -p $(FAULTS)
	python3 tests/cases/top_view_optimistic.py $(TOP_VIEWS)/pcbf_top_slow_model.lib $(case)_model.lib
	$(call expect_failure,python3 scripts/top_view_checks.py slow $(case)_model.lib $(TOP_VIEWS)/pcbf_top_slow_checks.txt $(case).lib,$(case).log,'s_axil_wdata\[0\] setup_rising rise to s_axil_aclk: the model gives')

# The hand-over checks' fault cases, on the package that make views wrote
fault-handoff: fault-notch-trial fault-top-views fault-check-package

# The package without its SPEF
fault-check-package: case = $(FAULTS)/package_missing_spef
fault-check-package:
	mkdir -p $(FAULTS)
	python3 tests/cases/package_missing_spef.py $(HANDOFF)/pcbf_top $(case)
	$(call expect_failure,scripts/check_package.sh $(case) $(case).work,$(case).log,'6_final.spef is missing or empty')
