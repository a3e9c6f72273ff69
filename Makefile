SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

.PHONY: all
all: flow
	$(MAKE) --no-print-directory check-floorplan

# ==========================================================================
# FLOW
# ==========================================================================
# Every stage reruns when the content of its inputs changes. A stamp holds a
# hash of the input files and settings, and is rewritten only when that hash
# changes, so file dates alone never trigger a stage.

# Optional top parameter, for example H=8. Empty keeps the RTL default, and
# any other value builds into its own folder. TRIAL names a folder for a
# synthesis experiment, with its settings on the command line, for example
# make flow TRIAL=flat SYNTH_HIERARCHICAL=0
H ?=
TRIAL ?=

FLOW_DIR := build/flow$(if $(H),/h$(H))$(if $(TRIAL),/$(TRIAL))
VARIANT  := $(if $(H),h$(H),base)$(if $(TRIAL),_$(TRIAL))
THREADS  := 8

# DFFHQx4 has no scan twin. RVT is read for the ICGx1 clock gates only, so
# that the logic maps to LVT.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
FLOW_TCL   := flow/load.tcl
FUNC_SDC   := flow/func.sdc
ORFS_WORK  := build/flow/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/goldsinny_nnc/$(VARIANT)
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/goldsinny_nnc/$(VARIANT)

ORFS_MAKE = cd $(ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(if $(H),H=$(H))

OPENROAD = env FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	openroad -no_init -no_splash -exit -threads $(THREADS)

TIME = /usr/bin/time -f 'Stage time %e s, peak memory %M kB'

# $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# $(call stage,SCRIPT,LOG)
define stage
@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
$(TIME) -o $(FLOW_DIR)/logs/$(2).time $(OPENROAD) $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
@cat $(FLOW_DIR)/logs/$(2).time
endef

.PHONY: FORCE
FORCE:

.PHONY: flow synth floorplan pdn scan-swap place-global scan-stitch place-detail report-placed ci-flow
flow: report-placed
synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
scan-swap: $(FLOW_DIR)/2_3_scan_swap.odb
place-global: $(FLOW_DIR)/3_1_place_global.odb
scan-stitch: $(FLOW_DIR)/3_2_scan_stitch.odb
place-detail: $(FLOW_DIR)/3_3_place_detail.odb
report-placed: $(FLOW_DIR)/reports/placed_func.rpt

# CI runs the flow through placement and holds the result to the floorplan
# and scan targets.
ci-flow: place-detail
	$(MAKE) --no-print-directory check-floorplan

# Synthesis (ORFS)
$(FLOW_DIR)/stamps/1_synth: $(RTL_FILES) flow/config.mk $(FUNC_SDC) FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk $(FUNC_SDC),$(H) $(VARIANT) $(DONT_USE_CELLS))

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/stamps/1_synth
	@mkdir -p $(ORFS_WORK) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS_MAKE) clean_synth > /dev/null
	$(TIME) -o $(FLOW_DIR)/logs/1_synth.time bash -c "$(ORFS_MAKE) synth" > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -30 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@cat $(FLOW_DIR)/logs/1_synth.time
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt
	SYNTH_ODB=$@ openroad -no_init -no_splash -exit flow/report_synth.tcl \
		| grep -A20 '^unit' > $(FLOW_DIR)/reports/synth_units.rpt
	@cat $(FLOW_DIR)/reports/synth_units.rpt

# Floorplan: outline, macros, pins, M7 stripes, taps
$(FLOW_DIR)/stamps/2_1_floorplan: $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl $(FLOW_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/stamps/2_1_floorplan
	$(call stage,flow/floorplan.tcl,2_1_floorplan)

# Power grid
$(FLOW_DIR)/stamps/2_2_pdn: $(FLOW_DIR)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/stamps/2_2_pdn
	$(call stage,flow/pdn.tcl,2_2_pdn)

# Scan flop swap
$(FLOW_DIR)/stamps/2_3_scan_swap: $(FLOW_DIR)/2_2_pdn.odb flow/scan_swap.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/2_3_scan_swap.odb: $(FLOW_DIR)/stamps/2_3_scan_swap
	$(call stage,flow/scan_swap.tcl,2_3_scan_swap)

# Global placement
$(FLOW_DIR)/stamps/3_1_place_global: $(FLOW_DIR)/2_3_scan_swap.odb flow/place_global.tcl $(FLOW_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/3_1_place_global.odb: $(FLOW_DIR)/stamps/3_1_place_global
	$(call stage,flow/place_global.tcl,3_1_place_global)

# Scan stitch by location
$(FLOW_DIR)/stamps/3_2_scan_stitch: $(FLOW_DIR)/3_1_place_global.odb flow/scan_stitch.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/3_2_scan_stitch.odb: $(FLOW_DIR)/stamps/3_2_scan_stitch
	$(call stage,flow/scan_stitch.tcl,3_2_scan_stitch)

# Detailed placement
$(FLOW_DIR)/stamps/3_3_place_detail: $(FLOW_DIR)/3_2_scan_stitch.odb flow/place_detail.tcl $(FLOW_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/3_3_place_detail.odb: $(FLOW_DIR)/stamps/3_3_place_detail
	$(call stage,flow/place_detail.tcl,3_3_place_detail)

# Placed timing at the slow corner
$(FLOW_DIR)/stamps/3_4_report_placed: $(FLOW_DIR)/3_3_place_detail.odb flow/report_placed.tcl $(FLOW_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/reports/placed_func.rpt: $(FLOW_DIR)/stamps/3_4_report_placed
	$(call stage,flow/report_placed.tcl,3_4_report_placed)

# ==========================================================================
# CHECKS
# ==========================================================================

# The check builds nothing, because the stamps behind the placed database
# would rerun placement after any change to the flow's inputs. A missing
# database fails the check, and CI runs place-detail first.
PLACED_ODB ?= $(FLOW_DIR)/3_3_place_detail.odb

.PHONY: check-floorplan
check-floorplan:
	FLOW_DIR=$(FLOW_DIR) PLACED_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# ==========================================================================
# RECORDS
# ==========================================================================

# Layout picture for the README and runs/, from the latest placed or routed
# database. The floorplan view shows macros, standard cells, the reserved M7
# stripes and the pins; PICTURE_VIEW=routed shows the wires by layer. The
# offscreen view is reduced to 16 flat colours to keep it small.
PICTURE_ODB  ?= $(FLOW_DIR)/3_3_place_detail.odb
PICTURE_VIEW ?= floorplan
PICTURE_PNG  ?= runs/layout.png

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PICTURE_ODB) PICTURE_VIEW=$(PICTURE_VIEW) PICTURE_PNG=$(CURDIR)/build/layout.png \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > build/layout_picture.log 2>&1
	convert build/layout.png +dither -colors 16 -strip $(PICTURE_PNG)

# ==========================================================================
# VERIFICATION AND SIGN-OFF
# ==========================================================================

SIGNOFF_CONFIG := signoff/goldsinny_nnc.toml
SIGNOFF_CORES  := 8

.PHONY: cases cases-check bench mutants early ci

# Regenerate the bench cases from the model.
cases:
	python3 model/generate_cases.py

# The committed cases equal the model's output.
cases-check:
	python3 model/generate_cases.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/mutants

# Constraints and taps on the placed database, every mode and corner.
early: $(FLOW_DIR)/3_3_place_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_3_place_detail.odb -j $(SIGNOFF_CORES)

# CI: the bench with coverage and mutants, the flow through detailed placement,
# the early sign-off run and the floorplan check.
ci:
	python3 scripts/ci.py

# ==========================================================================
# OWN SIGN-OFF CHECKS
# ==========================================================================
# The targets that signoff does not measure. Each check prints what it read
# and ends with a PASS or FAIL line. They read the routed database unless
# OWN_ODB names another, for example the placed one before routing exists,
# reset-xcheck reads the synthesized netlist SYNTH_NETLIST, and check-m7
# reads the hand-off abstract back when HANDOFF_LEF names it.
OWN_ODB       ?= $(FLOW_DIR)/6_final.odb
SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v
HANDOFF_LEF   ?= $(if $(HANDOFF_DIR),$(HANDOFF_DIR)/goldsinny_nnc.lef)

.PHONY: own-checks scan-shift reset-xcheck vt-share check-m7 clock-report
own-checks: scan-shift reset-xcheck vt-share check-m7 clock-report

scan-shift:
	python3 scripts/scan_shift.py $(OWN_ODB) --work build/own-checks/scan_shift

reset-xcheck:
	python3 scripts/reset_xcheck.py --netlist $(SYNTH_NETLIST) --work build/own-checks/reset_xcheck \
		$(if $(RESET_SOURCES),--sources $(RESET_SOURCES))

vt-share:
	python3 scripts/vt_share.py $(OWN_ODB)

check-m7:
	M7_ODB=$(OWN_ODB) M7_LEF=$(HANDOFF_LEF) openroad -no_init -no_splash -exit -threads 4 scripts/check_m7.tcl

clock-report:
	CLOCK_ODB=$(OWN_ODB) openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl

# Power of the last sign-off run, with the standard cells' share split into
# internal, switching and leakage power.
.PHONY: power-split
power-split:
	python3 scripts/power_split.py build/signoff/goldsinny_nnc

# ==========================================================================
# BACK END
# ==========================================================================
# Clock trees, routing, fill and the final database follow placement in the
# same chain, each stage with its own stamp.

BACKEND_TCL := $(FLOW_TCL) flow/corners.tcl flow/hold_classes.tcl

.PHONY: cts global-route detail-route eco fill final gds handoff
cts: $(FLOW_DIR)/4_1_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
detail-route: $(FLOW_DIR)/5_2_drt.odb
eco: $(FLOW_DIR)/5_3_eco.odb
fill: $(FLOW_DIR)/6_1_fill.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Clock trees and timing repair at SS and FF
$(FLOW_DIR)/stamps/4_1_cts: $(FLOW_DIR)/3_3_place_detail.odb flow/cts.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/stamps/4_1_cts
	$(call stage,flow/cts.tcl,4_1_cts)

# Global route
$(FLOW_DIR)/stamps/5_1_grt: $(FLOW_DIR)/4_1_cts.odb flow/global_route.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/stamps/5_1_grt
	$(call stage,flow/global_route.tcl,5_1_grt)

# Detailed route. DRT_ITERATIONS=N ends the router after its iteration N (0 is
# the first pass), a bounded run that goes on with its markers; empty lets it
# run to the end.
DRT_ITERATIONS ?=
export DRT_ITERATIONS

$(FLOW_DIR)/stamps/5_2_drt: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DRT_ITERATIONS))

$(FLOW_DIR)/5_2_drt.odb: $(FLOW_DIR)/stamps/5_2_drt
	$(call stage,flow/detail_route.tcl,5_2_drt)

# ECO: one round of repair on extracted parasitics where the routed design
# misses setup or hold
$(FLOW_DIR)/stamps/5_3_eco: $(FLOW_DIR)/5_2_drt.odb flow/eco.tcl flow/extract.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DRT_ITERATIONS))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/5_3_eco
	$(call stage,flow/eco.tcl,5_3_eco)

# Fill
$(FLOW_DIR)/stamps/6_1_fill: $(FLOW_DIR)/5_3_eco.odb flow/fill.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/6_1_fill.odb: $(FLOW_DIR)/stamps/6_1_fill
	$(call stage,flow/fill.tcl,6_1_fill)

# Final database, DEF, netlist, SPEF and routed timing
$(FLOW_DIR)/stamps/6_final: $(FLOW_DIR)/6_1_fill.odb flow/final.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/6_final
	$(call stage,flow/final.tcl,6_final)

# GDS
# KLayout reads the DEF with the platform's layer map and technology, whose
# LEF paths count from the DEF's folder. Cells stay instances of the kit's
# GDS, and the fakeram macros, which have no GDS, stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call gds_commands,DIR): DIR/6_final.gds from DIR/6_final.def
define gds_commands
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1)
$(TIME) -o $(1)/logs/6_gds.time env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	-rd design_name=goldsinny_nnc -rd in_def=$(1)/6_final.def \
	-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(1)/6_final_new.gds \
	-rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	-r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 \
	|| { tail -20 $(1)/logs/6_gds.log; exit 1; }
@if grep -q '^\[ERROR\]' $(1)/logs/6_gds.log; then grep '^\[ERROR\]' $(1)/logs/6_gds.log; exit 1; fi
@cat $(1)/logs/6_gds.time
mv $(1)/6_final_new.gds $(1)/6_final.gds
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(call gds_commands,$(FLOW_DIR))

# ==========================================================================
# SCAN ENABLE HOLD ECO
# ==========================================================================
# Mode shift times scan_en from its port to every scan enable. On release
# 1.1's final database a few scan enables next to the port's input buffer
# miss hold, and this ECO puts hold buffers in front of them, with every
# other cell where it was. Its final database is the one that
# signoff/goldsinny_nnc.toml signs off and the start of the region mask ECO.
SCAN_EN_DIR := build/scan_en

# $(call folder_stage,DIR,SCRIPT,LOG)
define folder_stage
@mkdir -p $(1)/logs $(1)/reports
$(TIME) -o $(1)/logs/$(3).time env FLOW_DIR=$(1) ECO_DIR=$(1) THREADS=$(THREADS) \
	openroad -no_init -no_splash -exit -threads $(THREADS) $(2) > $(1)/logs/$(3).log 2>&1 \
	|| { tail -20 $(1)/logs/$(3).log; exit 1; }
@cat $(1)/logs/$(3).time
endef

.PHONY: scan-en-hold
scan-en-hold: $(SCAN_EN_DIR)/6_final.gds

$(SCAN_EN_DIR)/stamps/5_1_grt: $(FLOW_DIR)/6_final.odb eco/scan_en_hold.tcl $(BACKEND_TCL) flow/shift.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/scan/*)

$(SCAN_EN_DIR)/5_1_grt.odb: $(SCAN_EN_DIR)/stamps/5_1_grt
	@mkdir -p $(SCAN_EN_DIR)/logs
	$(TIME) -o $(SCAN_EN_DIR)/logs/5_1_grt.time env FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(SCAN_EN_DIR) THREADS=$(THREADS) \
		openroad -no_init -no_splash -exit -threads $(THREADS) eco/scan_en_hold.tcl > $(SCAN_EN_DIR)/logs/5_1_grt.log 2>&1 \
		|| { tail -20 $(SCAN_EN_DIR)/logs/5_1_grt.log; exit 1; }
	@cat $(SCAN_EN_DIR)/logs/5_1_grt.time
	@grep '^ECO: .* cells added' $(SCAN_EN_DIR)/logs/5_1_grt.log | tail -1

# The region mask ECO's route stage, then the release flow's repair, fill and
# final stages on this folder
$(SCAN_EN_DIR)/stamps/5_2_drt: $(SCAN_EN_DIR)/5_1_grt.odb eco/region_mask_route.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SCAN_EN_DIR)/eco_changes.tsv)

$(SCAN_EN_DIR)/5_2_drt.odb: $(SCAN_EN_DIR)/stamps/5_2_drt
	$(call folder_stage,$(SCAN_EN_DIR),eco/region_mask_route.tcl,5_2_drt)

$(SCAN_EN_DIR)/stamps/5_3_eco: $(SCAN_EN_DIR)/5_2_drt.odb flow/eco.tcl flow/extract.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(SCAN_EN_DIR)/5_3_eco.odb: $(SCAN_EN_DIR)/stamps/5_3_eco
	$(call folder_stage,$(SCAN_EN_DIR),flow/eco.tcl,5_3_eco)

$(SCAN_EN_DIR)/stamps/6_1_fill: $(SCAN_EN_DIR)/5_3_eco.odb flow/fill.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(SCAN_EN_DIR)/6_1_fill.odb: $(SCAN_EN_DIR)/stamps/6_1_fill
	$(call folder_stage,$(SCAN_EN_DIR),flow/fill.tcl,6_1_fill)

$(SCAN_EN_DIR)/stamps/6_final: $(SCAN_EN_DIR)/6_1_fill.odb flow/final.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(SCAN_EN_DIR)/6_final.odb: $(SCAN_EN_DIR)/stamps/6_final
	$(call folder_stage,$(SCAN_EN_DIR),flow/final.tcl,6_final)

$(SCAN_EN_DIR)/6_final.gds: $(SCAN_EN_DIR)/6_final.odb
	$(call gds_commands,$(SCAN_EN_DIR))

# Paths from scan_en by endpoint kind, at SS and FF, one corner a session:
# SCAN_EN_DB names the final folder, SCAN_EN_SDC the constraints.
SCAN_EN_DB  ?= $(SCAN_EN_DIR)
SCAN_EN_SDC ?= flow/shift.sdc
.PHONY: scan-en-paths
scan-en-paths:
	@mkdir -p build/reports
	for corner in slow fast; do \
		CORNER=$$corner ODB=$(SCAN_EN_DB)/6_final.odb SPEF=$(SCAN_EN_DB)/6_final.spef SDC=$(SCAN_EN_SDC) \
		FLOW_DIR=$(SCAN_EN_DB) THREADS=4 openroad -no_init -no_splash -exit -threads 4 scripts/scan_en_paths.tcl \
		> build/reports/scan_en_paths_$$corner.log 2>&1 || { tail -20 build/reports/scan_en_paths_$$corner.log; exit 1; }; \
		grep -A3 '^scan_en ' build/reports/scan_en_paths_$$corner.log; \
	done

# ==========================================================================
# HAND-OFF VIEWS
# ==========================================================================
# GDS, abstract LEF with the M7 stripes open, netlist, SPEF, Liberty of each
# mode at SS and FF, and the SDC of each mode. Each Liberty view is written in
# a session that holds its own corner only.

HANDOFF_DIR := build/handoff

# $(call handoff_commands,DIR,HANDOFF): the views of DIR's final database
define handoff_commands
@mkdir -p $(2) $(1)/logs
rm -f $(2)/*
cp $(1)/6_final.gds $(2)/goldsinny_nnc.gds
cp $(1)/6_final.spef $(2)/goldsinny_nnc_ss.spef
cp $(1)/6_final.spef $(2)/goldsinny_nnc_ff.spef
env FLOW_DIR=$(1) THREADS=4 HANDOFF_DIR=$(2) openroad -no_init -no_splash -exit -threads 4 flow/abstract.tcl \
	> $(1)/logs/handoff_abstract.log 2>&1 || { tail -20 $(1)/logs/handoff_abstract.log; exit 1; }
for mode in func shift; do for corner in slow fast; do \
	MODE=$$mode CORNER=$$corner FLOW_DIR=$(1) THREADS=4 HANDOFF_DIR=$(2) openroad -no_init -no_splash -exit -threads 4 \
		flow/timing_model.tcl > $(1)/logs/handoff_$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(1)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
done; done
for mode in func shift; do \
	MODE=$$mode FLOW_DIR=$(1) THREADS=4 HANDOFF_DIR=$(2) openroad -no_init -no_splash -exit -threads 4 \
		flow/mode_sdc.tcl > $(1)/logs/handoff_$$mode.log 2>&1 \
		|| { tail -20 $(1)/logs/handoff_$$mode.log; exit 1; }; \
done
ls -l $(2)
endef

$(SCAN_EN_DIR)/stamps/handoff: $(SCAN_EN_DIR)/6_final.odb $(SCAN_EN_DIR)/6_final.gds flow/abstract.tcl \
		flow/cut_lef_stripes.py flow/timing_model.tcl flow/mode_sdc.tcl $(BACKEND_TCL) $(FUNC_SDC) flow/shift.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(HANDOFF_DIR)/goldsinny_nnc.lef: $(SCAN_EN_DIR)/stamps/handoff
	$(call handoff_commands,$(SCAN_EN_DIR),$(HANDOFF_DIR))

handoff: $(HANDOFF_DIR)/goldsinny_nnc.lef

# ==========================================================================
# SIGN-OFF RUN
# ==========================================================================
# Builds every stage that is out of date, the views too, then runs the full
# sign-off in both modes and the project's own checks. The sign-off log is
# build/signoff.log. RECORD=1 renews runs/signoff.csv with this run's figures.
RECORD ?=

# Release 1.1 and the region mask ECO of release 1.2 are both built and
# signed off; their logs are build/signoff.log and build/signoff_mask.log.
.PHONY: signoff
signoff: handoff eco-handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(RECORD),--record) > build/signoff.log 2>&1; echo $$? > build/signoff.status
	tail -40 build/signoff.log
	$(MAKE) --no-print-directory power-split
	$(MAKE) -k own-checks OWN_ODB=$(SCAN_EN_DIR)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR); echo $$? > build/own_checks.status
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(if $(RECORD),--record) > build/signoff_mask.log 2>&1; echo $$? > build/signoff_mask.status
	tail -40 build/signoff_mask.log
	python3 scripts/power_split.py build/signoff/goldsinny_nnc_mask
	$(MAKE) -k eco-own-checks; echo $$? > build/eco_own_checks.status
	@for status in signoff own_checks signoff_mask eco_own_checks; do \
		echo "$$status: exit $$(cat build/$$status.status)"; done
	@exit $$(( $$(cat build/signoff.status) | $$(cat build/own_checks.status) | $$(cat build/signoff_mask.status) | $$(cat build/eco_own_checks.status) ))

# ==========================================================================
# REGION MASK ECO (RELEASE 1.2)
# ==========================================================================
# Release 1.1's database above stays as it is. The ECO applies its patch to a
# copy of the sources, synthesizes the patched RTL with the release flow's
# settings, and changes by script the final database of the scan enable hold
# ECO, which is release 1.1 with its hold buffers. The
# back-end stages after the route (ECO repair, fill, final, GDS) and the
# hand-off views then run on the ECO's folder.
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCH     := eco/region_mask.patch
ECO_CONFIG    := signoff/goldsinny_nnc_mask.toml
ECO_HANDOFF   := $(ECO_DIR)/handoff
ECO_SOURCES   := $(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(sort $(wildcard model/*.py)) \
	$(sort $(wildcard tests/cases/*)) design.json $(ECO_PATCH)
ECO_OPENROAD   = env FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) THREADS=$(THREADS) openroad -no_init -no_splash -exit -threads $(THREADS)

# Base parasitics: sign-off's own extraction of the scan enable hold ECO's
# database, in a run of its own folder
BASE_PARASITICS := $(ECO_DIR)/base_signoff/parasitics

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
$(TIME) -o $(ECO_DIR)/logs/$(2).time $(ECO_OPENROAD) $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 \
	|| { tail -20 $(ECO_DIR)/logs/$(2).log; exit 1; }
@cat $(ECO_DIR)/logs/$(2).time
endef

.PHONY: region-mask eco-source eco-synth eco-grt eco-route eco-final eco-gds eco-handoff eco-bench
region-mask: eco-gds
eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_DIR)/1_synth.v
eco-grt: $(ECO_DIR)/5_1_grt.odb
eco-route: $(ECO_DIR)/5_2_drt.odb
eco-final: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-handoff: $(ECO_HANDOFF)/goldsinny_nnc.lef

# Patched copy of RTL, model, testbench and cases
$(ECO_DIR)/stamps/source: $(ECO_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $(ECO_PATCH)

# The patched RTL's bench, in CI too
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/eco_bench

# Synthesis of the patched RTL with the release flow's settings
ECO_ORFS_WORK := $(ECO_DIR)/orfs
ECO_ORFS_MAKE  = cd $(ECO_ORFS_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_ORFS_WORK) \
	FLOW_VARIANT=eco NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	VERILOG_FILES='$(abspath $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))'

$(ECO_DIR)/stamps/1_synth: $(ECO_SRC)/design.json flow/config.mk $(FUNC_SDC) FORCE
	$(call stamp,$(ECO_SRC)/rtl/*.sv flow/config.mk $(FUNC_SDC),$(DONT_USE_CELLS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/1_synth
	@mkdir -p $(ECO_ORFS_WORK) $(ECO_DIR)/logs
	$(ECO_ORFS_MAKE) clean_synth > /dev/null
	$(TIME) -o $(ECO_DIR)/logs/1_synth.time bash -c "$(ECO_ORFS_MAKE) synth" > $(ECO_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@cat $(ECO_DIR)/logs/1_synth.time
	cp $(ECO_ORFS_WORK)/results/asap7/goldsinny_nnc/eco/1_2_yosys.v $@

# Sign-off's extraction of the base database
$(ECO_DIR)/stamps/base_parasitics: $(SCAN_EN_DIR)/6_final.odb FORCE
	$(call stamp,$(SCAN_EN_DIR)/6_final.odb)

$(BASE_PARASITICS)/SS.spef: $(ECO_DIR)/stamps/base_parasitics
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(SIGNOFF_CORES) --out $(ECO_DIR)/base_signoff \
		> $(ECO_DIR)/base_parasitics.log 2>&1 || { tail -20 $(ECO_DIR)/base_parasitics.log; exit 1; }
	@tail -2 $(ECO_DIR)/base_parasitics.log
	test -s $(BASE_PARASITICS)/SS.spef && test -s $(BASE_PARASITICS)/FF.spef

# The ECO on the routed database: new cells, their placement and the global
# route of the nets whose pins changed
$(ECO_DIR)/stamps/5_1_grt: $(SCAN_EN_DIR)/6_final.odb $(BASE_PARASITICS)/SS.spef $(ECO_DIR)/1_synth.v \
		eco/region_mask.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(BASE_PARASITICS)/FF.spef $(SCAN_EN_DIR)/scan/*)

$(ECO_DIR)/5_1_grt.odb: $(ECO_DIR)/stamps/5_1_grt
	@mkdir -p $(ECO_DIR)/logs
	$(TIME) -o $(ECO_DIR)/logs/5_1_grt.time env FLOW_DIR=$(SCAN_EN_DIR) ECO_DIR=$(ECO_DIR) \
		BASE_PARASITICS=$(BASE_PARASITICS) THREADS=$(THREADS) \
		openroad -no_init -no_splash -exit -threads $(THREADS) eco/region_mask.tcl > $(ECO_DIR)/logs/5_1_grt.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/5_1_grt.log; exit 1; }
	@cat $(ECO_DIR)/logs/5_1_grt.time
	@grep '^ECO: .* cells added' $(ECO_DIR)/logs/5_1_grt.log | tail -1

# Detailed route
$(ECO_DIR)/stamps/5_2_drt: $(ECO_DIR)/5_1_grt.odb eco/region_mask_route.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_DIR)/eco_changes.tsv)

$(ECO_DIR)/5_2_drt.odb: $(ECO_DIR)/stamps/5_2_drt
	$(call eco_stage,eco/region_mask_route.tcl,5_2_drt)

# Timing repair, fill and the final database: the release flow's stages on the
# ECO's folder
$(ECO_DIR)/stamps/5_3_eco: $(ECO_DIR)/5_2_drt.odb flow/eco.tcl flow/extract.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/stamps/5_3_eco
	$(call eco_stage,flow/eco.tcl,5_3_eco)

$(ECO_DIR)/stamps/6_1_fill: $(ECO_DIR)/5_3_eco.odb flow/fill.tcl $(FLOW_TCL) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/6_1_fill.odb: $(ECO_DIR)/stamps/6_1_fill
	$(call eco_stage,flow/fill.tcl,6_1_fill)

$(ECO_DIR)/stamps/6_final: $(ECO_DIR)/6_1_fill.odb flow/final.tcl $(BACKEND_TCL) $(FUNC_SDC) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/6_final
	$(call eco_stage,flow/final.tcl,6_final)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	$(call gds_commands,$(ECO_DIR))

# Hand-off views of release 1.2
$(ECO_DIR)/stamps/handoff: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds flow/abstract.tcl \
		flow/cut_lef_stripes.py flow/timing_model.tcl flow/mode_sdc.tcl $(BACKEND_TCL) $(FUNC_SDC) flow/shift.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_HANDOFF)/goldsinny_nnc.lef: $(ECO_DIR)/stamps/handoff
	$(call handoff_commands,$(ECO_DIR),$(ECO_HANDOFF))

# Own checks on the ECO's database: the reset check reads the patched
# netlist with the patched harness, and the scan checks the ECO's chain files.
# The floorplan check reads the base stages for the floorplan items and the
# ECO's routed database for the chains, whose clk chains may differ by the
# flops that the ECO adds to them.
ECO_ADDED_FLOPS := 4
ECO_OWN_ODB       ?= $(ECO_DIR)/6_final.odb
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/1_synth.v

.PHONY: eco-own-checks eco-scan-shift eco-reset-xcheck eco-check-floorplan
eco-own-checks: $(ECO_SRC)/design.json
	$(MAKE) -k own-checks OWN_ODB=$(ECO_OWN_ODB) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
		RESET_SOURCES=$(ECO_SRC) HANDOFF_DIR=$(ECO_HANDOFF)
	$(MAKE) --no-print-directory eco-check-floorplan

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift OWN_ODB=$(ECO_OWN_ODB)

eco-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) RESET_SOURCES=$(ECO_SRC)

eco-check-floorplan:
	SCAN_ADDED_FLOPS=$(ECO_ADDED_FLOPS) $(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(ECO_OWN_ODB)
