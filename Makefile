include tools/tools.mk

BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SLICE        := $(BUILD)/rtu_slice
TOP          := $(BUILD)/rtu_top

# CONFIGURATION
# DESC_PER_BUCKET, descriptors per bucket, is the package's value (10, the plan) unless make is given
# another: `make DESC_PER_BUCKET=12 ...` builds the configuration of release 1.0. Any other value goes
# into a copy of the package in $(BUILD)/config, which synthesis, the simulations and sign-off then read
# in place of rtl/rtu_pkg.sv, through copies of the design descriptions and sign-off configurations.
# The slice outline of each value stands in flow/rtu_slice.cfg.tcl; a value without one stops the floorplan.
PKG_DESC_PER_BUCKET := $(shell sed -n 's/^ *localparam int DESC_PER_BUCKET *= *\([0-9][0-9]*\).*/\1/p' rtl/rtu_pkg.sv)
DESC_PER_BUCKET     ?= $(PKG_DESC_PER_BUCKET)
BUCKET_BANKS        := $(shell expr $(DESC_PER_BUCKET) / 2)
CONFIG              := $(BUILD)/config

ifeq ($(DESC_PER_BUCKET),$(PKG_DESC_PER_BUCKET))
RTU_PKG      := rtl/rtu_pkg.sv
DESIGN_DIR   := designs
SIGNOFF_DIR  := signoff
else
RTU_PKG      := $(CONFIG)/rtu_pkg.sv
DESIGN_DIR   := $(CONFIG)
SIGNOFF_DIR  := $(CONFIG)
# Written when make starts, so that every list below already names the copies.
CONFIG_MADE  := $(shell mkdir -p $(CONFIG) && \
  sed 's/^\( *localparam int DESC_PER_BUCKET *= *\)[0-9][0-9]*;/\1$(DESC_PER_BUCKET);/' rtl/rtu_pkg.sv > $(CONFIG)/rtu_pkg.sv.new && \
  grep -q 'DESC_PER_BUCKET = $(DESC_PER_BUCKET);' $(CONFIG)/rtu_pkg.sv.new && \
  { cmp -s $(CONFIG)/rtu_pkg.sv.new $(CONFIG)/rtu_pkg.sv || mv $(CONFIG)/rtu_pkg.sv.new $(CONFIG)/rtu_pkg.sv; } && \
  for level in rtu_slice rtu_top; do \
    sed 's|"rtl/rtu_pkg.sv"|"$(CONFIG)/rtu_pkg.sv"|' designs/$$level.json > $(CONFIG)/$$level.json && \
    sed -e 's|^design = "designs/|design = "$(CONFIG)/|' -e 's|"build/|"$(BUILD)/|g' signoff/$$level.toml > $(CONFIG)/$$level.toml || exit 1; \
  done && echo ok)
ifneq ($(CONFIG_MADE),ok)
$(error the configuration copies for DESC_PER_BUCKET=$(DESC_PER_BUCKET) could not be written in $(CONFIG))
endif
endif

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_DIR)/$(1).json)
SLICE_FILES  := $(call design_files,rtu_slice)
TOP_FILES    := $(call design_files,rtu_top)

STAGES       := 1_floorplan 2_tapcell 3_pdn 4_scan 5_global_place 5_scan_stitch 6_repair 7_detail_place \
                8_cts 9_global_route 10_detail_route 11_eco 12_finish
CORNERS      := SS TT FF

.PHONY: help synth-slice place-slice views-slice synth-top place-top scan-shift scan-shift-fault early early-slice early-top pictures FORCE
.DELETE_ON_ERROR:
.SECONDARY:

help:
	@echo "make synth-slice   synthesize rtu_slice alone ($(SLICE)/synth.v)"
	@echo "make place-slice   floorplan, taps, grid, scan, placement and repair of rtu_slice"
	@echo "make route-slice   clock tree, routing, routed ECO, fill and GDS of rtu_slice"
	@echo "make views-slice   abstract LEF and Liberty per corner of the routed slice"
	@echo "make synth-top     synthesize rtu_top with rtu_slice as a black box"
	@echo "make place-top     the same stages for rtu_top, on the slice's views"
	@echo "make route-top     the routed stages and GDS of rtu_top with the slices merged in"
	@echo "make route-top-eco the matcher ECO on the routed top, its finish and GDS ($(BUILD)/rtu_top_eco)"
	@echo "make signoff       both levels from a clean checkout, sign-off on each, then the project's own checks"
	@echo "make handoff       the views, resolved constraints, port budgets and bus plan for chip integration ($(BUILD)/handoff)"
	@echo "make scan-shift    shift a pattern through every scan chain of both routed levels"
	@echo "make scan-shift-fault  the same check on a slice netlist with one chain link opened, which must fail"
	@echo "make xbar-stress   the crossbar alone under held channels, lone requests, random traffic, late credits and an adversary"
	@echo "make xbar-stress-fault  the same bench on a copy of the crossbar with the matcher of 6bc6e47, which must fail"
	@echo "make check-port-shares  the slice's applied port delays, port by port, against the bus plan's shares"
	@echo "make early         sign-off constraint and tap checks on each level's placed DEF"
	@echo "make pictures      layout pictures of both placed levels"
	@echo "DESC_PER_BUCKET=$(DESC_PER_BUCKET), so $(BUCKET_BANKS) bucket banks a slice; THREADS=$(THREADS)"

# CONTENT SIGNATURES
# A step reruns when the hash of its inputs changes, whatever the dates of the files.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
synth_env = SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="LVT RVT SLVT" \
  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/synth

synth-slice: $(SLICE)/synth.v
synth-top: $(TOP)/synth.v

$(SLICE)/synth.sig: $(SYNTH_SCRIPT) $(SLICE_FILES) constraints/rtu_slice.func.sdc $(DESIGN_DIR)/rtu_slice.json FORCE
	$(call signature,$(SYNTH))

$(SLICE)/synth.v: $(SLICE)/synth.sig
	@mkdir -p $(@D)/logs
	$(synth_env) SYNTH_TOP=rtu_slice SYNTH_SDC=constraints/rtu_slice.func.sdc SYNTH_FILES="$(SLICE_FILES)" \
	  SYNTH_MACROS="fakeram7_64x256 fakeram_256x64" SYNTH_BLACKBOX="" \
	  $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1

$(TOP)/synth.sig: $(SYNTH_SCRIPT) $(TOP_FILES) constraints/rtu_top.func.sdc $(DESIGN_DIR)/rtu_top.json FORCE
	$(call signature,$(SYNTH))

$(TOP)/synth.v: $(TOP)/synth.sig
	@mkdir -p $(@D)/logs
	$(synth_env) SYNTH_TOP=rtu_top SYNTH_SDC=constraints/rtu_top.func.sdc SYNTH_FILES="$(TOP_FILES)" \
	  SYNTH_MACROS="" SYNTH_BLACKBOX="rtu_slice" \
	  $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1

# LAYOUT STAGES
# pnr_stage LEVEL STAGE SCRIPT INPUT EXTRA_INPUTS: one session a stage, one database a stage.
stage_env = PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOKS=$(PNR_HOOKS) DESC_PER_BUCKET=$(DESC_PER_BUCKET) BUCKET_BANKS=$(BUCKET_BANKS)

# Every stage of the top reads the slice's views, so each names them.
define pnr_stage
$(BUILD)/$(1)/$(2).sig: $(3) $(4) $(5) $(if $(filter rtu_top,$(1)),$(slice_views)) flow/setup.tcl flow/$(1).cfg.tcl constraints/$(1).func.sdc $(wildcard tools/hooks/$(2).*.tcl) FORCE
	$$(call signature,$(DESC_PER_BUCKET) $(BUCKET_BANKS) $(THREADS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	@mkdir -p $(BUILD)/$(1)/logs
	$(stage_env) LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	  DB_IN=$(4) DB_OUT=$$@ $(PNR_RUN) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1
endef

slice_views = $(SLICE)/views/rtu_slice.lef $(foreach corner,$(CORNERS),$(SLICE)/views/rtu_slice_$(corner).lib)

$(eval $(call pnr_stage,rtu_slice,1_floorplan,flow/rtu_slice.floorplan.tcl,$(SLICE)/synth.v))
$(eval $(call pnr_stage,rtu_slice,2_tapcell,flow/tapcell.tcl,$(SLICE)/1_floorplan.odb))
$(eval $(call pnr_stage,rtu_slice,3_pdn,flow/rtu_slice.pdn.tcl,$(SLICE)/2_tapcell.odb))
$(eval $(call pnr_stage,rtu_slice,4_scan,flow/scan.tcl,$(SLICE)/3_pdn.odb))
$(eval $(call pnr_stage,rtu_slice,5_global_place,flow/global_place.tcl,$(SLICE)/4_scan.odb))
$(eval $(call pnr_stage,rtu_slice,5_scan_stitch,flow/scan_stitch.tcl,$(SLICE)/5_global_place.odb))
$(eval $(call pnr_stage,rtu_slice,6_repair,flow/repair.tcl,$(SLICE)/5_scan_stitch.odb))
$(eval $(call pnr_stage,rtu_slice,7_detail_place,flow/detail_place.tcl,$(SLICE)/6_repair.odb))

$(eval $(call pnr_stage,rtu_top,1_floorplan,flow/rtu_top.floorplan.tcl,$(TOP)/synth.v,$(slice_views)))
$(eval $(call pnr_stage,rtu_top,2_tapcell,flow/tapcell.tcl,$(TOP)/1_floorplan.odb))
$(eval $(call pnr_stage,rtu_top,3_pdn,flow/rtu_top.pdn.tcl,$(TOP)/2_tapcell.odb))
$(eval $(call pnr_stage,rtu_top,4_scan,flow/scan.tcl,$(TOP)/3_pdn.odb))
$(eval $(call pnr_stage,rtu_top,5_global_place,flow/global_place.tcl,$(TOP)/4_scan.odb))
$(eval $(call pnr_stage,rtu_top,5_scan_stitch,flow/scan_stitch.tcl,$(TOP)/5_global_place.odb))
$(eval $(call pnr_stage,rtu_top,6_repair,flow/repair.tcl,$(TOP)/5_scan_stitch.odb))
$(eval $(call pnr_stage,rtu_top,7_detail_place,flow/detail_place.tcl,$(TOP)/6_repair.odb))

$(eval $(call pnr_stage,rtu_slice,8_cts,flow/cts.tcl,$(SLICE)/7_detail_place.odb,flow/rtu_slice.clock.tcl))
$(eval $(call pnr_stage,rtu_slice,9_global_route,flow/global_route.tcl,$(SLICE)/8_cts.odb,flow/port_clocks.tcl))
$(eval $(call pnr_stage,rtu_slice,10_detail_route,flow/detail_route.tcl,$(SLICE)/9_global_route.odb))
$(eval $(call pnr_stage,rtu_slice,11_eco,flow/eco.tcl,$(SLICE)/10_detail_route.odb))
$(eval $(call pnr_stage,rtu_slice,12_finish,flow/finish.tcl,$(SLICE)/11_eco.odb))

$(eval $(call pnr_stage,rtu_top,8_cts,flow/cts.tcl,$(TOP)/7_detail_place.odb,flow/rtu_top.clock.tcl $(slice_views)))
$(eval $(call pnr_stage,rtu_top,9_global_route,flow/global_route.tcl,$(TOP)/8_cts.odb,flow/port_clocks.tcl))
$(eval $(call pnr_stage,rtu_top,10_detail_route,flow/detail_route.tcl,$(TOP)/9_global_route.odb))
$(eval $(call pnr_stage,rtu_top,11_eco,flow/eco.tcl,$(TOP)/10_detail_route.odb,flow/rtu_top.trunk_trim.tcl flow/hold_trim.tcl))
$(eval $(call pnr_stage,rtu_top,12_finish,flow/finish.tcl,$(TOP)/11_eco.odb))

place-slice: $(SLICE)/7_detail_place.odb
place-top: $(TOP)/7_detail_place.odb
route-slice: $(SLICE)/12_finish.odb $(SLICE)/final.gds
route-top: $(TOP)/12_finish.odb $(TOP)/final.gds

# The finishing stage writes the final DEF and netlist.
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/12_finish.odb
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/12_finish.odb

# GDS
# KLayout streams the final DEF with the cells' layouts. The fakeram macros have no drawn layout.
ASAP7_GDS   := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
ASAP7_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
PYTHON3     ?= python3

define gds_merge
	$(PYTHON3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(ASAP7_LEFS) $(2) --reference-dir $(@D) > $(@D)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) -rd in_def=$(@D)/final.def \
	  -rd in_files="$(ASAP7_GDS) $(3)" -rd seal_file="" -rd out_file=$(basename $@).new.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(@D)/logs/gds.log 2>&1
	mv $(basename $@).new.gds $@
endef

$(SLICE)/final.gds: $(SLICE)/final.def
	$(call gds_merge,rtu_slice,,)

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds $(SLICE)/views/rtu_slice.lef
	$(call gds_merge,rtu_top,$(abspath $(SLICE)/views/rtu_slice.lef),$(abspath $(SLICE)/final.gds))

# The delivered top, FINAL_TOP, is the matcher ECO on this routed top. Every check and view of the
# routed top below reads FINAL_TOP, and the stages up to placement stay on TOP.
include eco/eco.mk

# SCAN SHIFT
# Each level's netlist is written from its routed database and every chain is shifted through.
# The top runs on the slices' own netlists, so chains 4 to 35 pass through all eight slices.
scan_bench = scripts/scan_shift.sh scripts/scan_shift_driver.sv tb/models/ICGx1_ASAP7_75t_R.sv $(SCAN_SIM)

scan-shift: $(SLICE)/scan/shift.pass $(FINAL_TOP)/scan/shift.pass
scan-shift-fault: $(SLICE)/scan/fault.pass

$(BUILD)/%/scan/netlist.v: $(BUILD)/%/12_finish.odb scripts/scan_netlist.tcl flow/setup.tcl flow/%.cfg.tcl
	@mkdir -p $(@D)
	$(stage_env) LEVEL=$* STAGE=scan BUILD_DIR=$(BUILD)/$* DB_IN=$< SCAN_DIR=$(@D) \
	  $(PNR_RUN) scripts/scan_netlist.tcl > $(@D)/netlist.log 2>&1

$(SLICE)/scan/shift.pass: $(SLICE)/scan/netlist.v scripts/scan_shift_slice.sv $(scan_bench)
	SCAN_SIM=$(SCAN_SIM) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh rtu_slice $(@D)

$(FINAL_TOP)/scan/shift.pass: $(FINAL_TOP)/scan/netlist.v $(SLICE)/scan/netlist.v scripts/scan_shift_top.sv $(scan_bench)
	SCAN_SIM=$(SCAN_SIM) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh rtu_top $(@D)

$(SLICE)/scan/fault.pass: $(SLICE)/scan/netlist.v scripts/scan_shift_slice.sv $(scan_bench) FORCE
	SCAN_SIM=$(SCAN_SIM) FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh rtu_slice $(@D) fault

# The detailed placement stage also writes the placed DEF.
$(SLICE)/placed.def: $(SLICE)/7_detail_place.odb
$(TOP)/placed.def: $(TOP)/7_detail_place.odb

# SLICE VIEWS
# Each corner's Liberty comes from its own session, and from constraints without driving cells,
# so that the top sees neither another corner's delays nor the port driver inside every arc.
views-slice: $(slice_views)

$(SLICE)/views/rtu_slice.views.sdc: constraints/rtu_slice.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(SLICE)/views/lef.sig: $(SLICE)/12_finish.odb flow/views.tcl flow/setup.tcl $(wildcard tools/hooks/views.*.tcl) FORCE
	$(call signature,lef)

$(SLICE)/views/rtu_slice.lef: $(SLICE)/views/lef.sig
	@mkdir -p $(SLICE)/logs
	$(stage_env) LEVEL=rtu_slice STAGE=views BUILD_DIR=$(SLICE) DB_IN=$(SLICE)/12_finish.odb VIEW=lef VIEW_OUT=$@ \
	  $(PNR_RUN) flow/views.tcl > $(SLICE)/logs/views_lef.log 2>&1

$(SLICE)/views/lib_%.sig: $(SLICE)/12_finish.odb $(SLICE)/views/rtu_slice.views.sdc flow/views.tcl flow/setup.tcl $(wildcard tools/hooks/views.*.tcl) FORCE
	$(call signature,$*)

$(SLICE)/views/rtu_slice_%.lib: $(SLICE)/views/lib_%.sig
	@mkdir -p $(SLICE)/logs
	$(stage_env) LEVEL=rtu_slice STAGE=views BUILD_DIR=$(SLICE) DB_IN=$(SLICE)/12_finish.odb VIEW=lib VIEW_OUT=$@ CORNER=$* \
	  VIEW_SDC=$(SLICE)/views/rtu_slice.views.sdc $(PNR_RUN) flow/views.tcl > $(SLICE)/logs/views_$*.log 2>&1

# VIEWS OF THE TOP
# The top's abstract and its Liberty a corner a session, written as the slice's are.
top_views = $(FINAL_TOP)/views/rtu_top.lef $(foreach corner,$(CORNERS),$(FINAL_TOP)/views/rtu_top_$(corner).lib)

$(FINAL_TOP)/views/rtu_top.views.sdc: constraints/rtu_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(FINAL_TOP)/views/rtu_top.lef: $(FINAL_TOP)/12_finish.odb flow/views.tcl flow/setup.tcl $(wildcard tools/hooks/views.*.tcl)
	@mkdir -p $(@D)
	$(stage_env) LEVEL=rtu_top STAGE=views BUILD_DIR=$(FINAL_TOP) DB_IN=$(FINAL_TOP)/12_finish.odb VIEW=lef VIEW_OUT=$@ \
	  $(PNR_RUN) flow/views.tcl > $(FINAL_TOP)/logs/views_lef.log 2>&1

$(FINAL_TOP)/views/rtu_top_%.lib: $(FINAL_TOP)/12_finish.odb $(FINAL_TOP)/views/rtu_top.views.sdc flow/views.tcl flow/setup.tcl $(wildcard tools/hooks/views.*.tcl)
	$(stage_env) LEVEL=rtu_top STAGE=views BUILD_DIR=$(FINAL_TOP) DB_IN=$(FINAL_TOP)/12_finish.odb VIEW=lib VIEW_OUT=$@ CORNER=$* \
	  VIEW_SDC=$(FINAL_TOP)/views/rtu_top.views.sdc $(PNR_RUN) flow/views.tcl > $(FINAL_TOP)/logs/views_$*.log 2>&1

# EARLY SIGN-OFF
early: early-slice early-top

early-slice: $(SLICE)/placed.def
	signoff run $(SIGNOFF_DIR)/rtu_slice.toml --early $< --out $(BUILD)/signoff/rtu_slice.early

early-top: $(TOP)/placed.def
	signoff run $(SIGNOFF_DIR)/rtu_top.toml --early $< --out $(BUILD)/signoff/rtu_top.early

# PICTURES
pictures: $(SLICE)/rtu_slice.png $(TOP)/rtu_top.png

$(SLICE)/rtu_slice.png: $(SLICE)/placed.def flow/picture.tcl
	LEVEL=rtu_slice BUILD_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$@ $(OPENROAD_RUN) flow/picture.tcl > $(SLICE)/logs/picture.log 2>&1

$(TOP)/rtu_top.png: $(TOP)/placed.def flow/picture.tcl
	LEVEL=rtu_top BUILD_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=$@ $(OPENROAD_RUN) flow/picture.tcl > $(TOP)/logs/picture.log 2>&1

# The README's picture is generated here from the top's placed DEF and committed.
.PHONY: readme-picture
readme-picture: $(TOP)/placed.def $(SLICE)/placed.def flow/picture.tcl
	@mkdir -p doc/pictures
	LEVEL=rtu_top BUILD_DIR=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=doc/pictures/rtu_top_placed.png PICTURE_WIDTH=640 \
	  $(OPENROAD_RUN) flow/picture.tcl > $(TOP)/logs/readme_picture.log 2>&1
	LEVEL=rtu_slice BUILD_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE=doc/pictures/rtu_slice_placed.png PICTURE_WIDTH=320 \
	  $(OPENROAD_RUN) flow/picture.tcl > $(SLICE)/logs/readme_picture.log 2>&1

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each level in turn, and the project's own
# checks. It runs outside CI; make -k goes on past a failed item so that every miss is seen.
OWN_CHECKS := routed-checks routed-checks-fault equiv scan-shift scan-shift-fault flat-timing flat-timing-fault \
              xcheck xcheck-read netlist-latency check-bus-plan-final check-bus-plan-flight-fault final-figures \
              sram-offset sram-offset-fault check-port-shares check-port-shares-fault

.PHONY: signoff signoff-slice signoff-top own-checks

# The sign-off runs take their own job count: the flow's THREADS is part of every stage's
# signature, so raising it for the sign-off would rebuild the layouts.  Run alone, the top's
# whole run holds about 30 GB at -j 14.
SIGNOFF_JOBS ?= $(THREADS)
# Extra options of both runs, such as --record, or --release for a release.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) -k signoff-slice signoff-top signoff-top-eco own-checks

signoff-slice: route-slice views-slice
	signoff run $(SIGNOFF_DIR)/rtu_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rtu_slice

signoff-top: route-top views-slice
	signoff run $(SIGNOFF_DIR)/rtu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rtu_top

own-checks: $(OWN_CHECKS)

# The routed pictures for the README and the run records, from each level's final DEF.
.PHONY: routed-pictures
routed-pictures: $(FINAL_TOP)/final.def $(SLICE)/final.def flow/picture.tcl
	@mkdir -p doc/pictures
	LEVEL=rtu_top BUILD_DIR=$(FINAL_TOP) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_TOP)/final.def \
	  PICTURE=doc/pictures/rtu_top_routed.png PICTURE_WIDTH=640 $(OPENROAD_RUN) flow/picture.tcl > $(FINAL_TOP)/logs/routed_picture.log 2>&1
	LEVEL=rtu_slice BUILD_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(SLICE)/final.def \
	  PICTURE=doc/pictures/rtu_slice_routed.png PICTURE_WIDTH=320 $(OPENROAD_RUN) flow/picture.tcl > $(SLICE)/logs/routed_picture.log 2>&1

# SRAM CLOCK OFFSET
# Each SRAM clock pin of the routed slice against the mean arrival at its registers, at SS on the final
# SPEF: every bank must stand its class's planned offset ahead, within the tolerance of the slice's
# settings. The fault moves the first bucket bank's clock pin onto the latest register leaf net in the
# check's own session, and the check must then fail on that bank.
SRAM_OFFSET_DIR := $(SLICE)/sram_offset
sram_offset_env  = LEVEL=rtu_slice BUILD_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=SS

.PHONY: sram-offset sram-offset-fault
sram-offset: $(SLICE)/12_finish.odb $(SLICE)/final.spef scripts/sram_clock_offset.tcl flow/rtu_slice.cfg.tcl
	@mkdir -p $(SRAM_OFFSET_DIR)
	$(sram_offset_env) $(PNR_RUN) scripts/sram_clock_offset.tcl > $(SRAM_OFFSET_DIR)/check.log 2>&1; \
	  status=$$?; grep '^FIGURE\|^FAIL\|^SRAM CLOCK OFFSET' $(SRAM_OFFSET_DIR)/check.log; exit $$status

sram-offset-fault: $(SLICE)/12_finish.odb $(SLICE)/final.spef scripts/sram_clock_offset.tcl flow/rtu_slice.cfg.tcl
	@mkdir -p $(SRAM_OFFSET_DIR)
	! $(sram_offset_env) FAULT=late_leaf $(PNR_RUN) scripts/sram_clock_offset.tcl > $(SRAM_OFFSET_DIR)/fault.log 2>&1
	grep '^FAULT late_leaf: u_bucket_bank' $(SRAM_OFFSET_DIR)/fault.log
	grep '^FAIL bucket u_bucket_bank' $(SRAM_OFFSET_DIR)/fault.log
	grep '^SRAM CLOCK OFFSET FAIL' $(SRAM_OFFSET_DIR)/fault.log

# BUMP FEED POINTS
# The top's sign-off reads its supply feed points from signoff/rtu_top.bumps.toml, which
# scripts/bump_sources.py generates from the top's final DEF and which is committed. make bumps
# writes it anew; check-bumps fails where the committed file differs from the build's, and
# check-bumps-fault sees that comparison fail on a copy with one feed point moved.
.PHONY: bumps check-bumps check-bumps-fault
bumps: $(FINAL_TOP)/final.def
	python3 scripts/bump_sources.py $< signoff/rtu_top.bumps.toml

check-bumps: $(FINAL_TOP)/final.def
	@mkdir -p $(BUILD)/ci/bumps
	python3 scripts/bump_sources.py $< $(BUILD)/ci/bumps/rtu_top.bumps.toml
	cmp $(BUILD)/ci/bumps/rtu_top.bumps.toml signoff/rtu_top.bumps.toml

check-bumps-fault: $(FINAL_TOP)/final.def
	@mkdir -p $(BUILD)/ci/bumps_fault
	python3 scripts/bump_sources.py $< $(BUILD)/ci/bumps_fault/generated.toml
	sed '0,/\["M9", [0-9.]*, /s//["M9", 1.000, /' signoff/rtu_top.bumps.toml > $(BUILD)/ci/bumps_fault/moved.toml
	! cmp -s $(BUILD)/ci/bumps_fault/moved.toml signoff/rtu_top.bumps.toml
	! cmp $(BUILD)/ci/bumps_fault/generated.toml $(BUILD)/ci/bumps_fault/moved.toml

# CONTINUOUS INTEGRATION
# Each step runs only after the one before has passed.
include tools/equiv.mk

.PHONY: ci ci-bench ci-flow check-floorplan check-floorplan-fault placed-timing

ci:
	mkdir -p $(BUILD)/signoff
	$(MAKE) ci-bench
	$(MAKE) xbar-stress xbar-stress-fault
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-port-shares check-port-shares-fault
	$(MAKE) check-floorplan check-floorplan-fault check-bus-plan check-bus-plan-fault scan-shift scan-shift-fault
	$(MAKE) placed-timing
	$(MAKE) routed-checks routed-checks-fault check-bumps check-bumps-fault

ci-bench: $(ECO_SRC)/patched.stamp
	signoff run $(SIGNOFF_DIR)/rtu_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_slice_bench
	signoff run $(SIGNOFF_DIR)/rtu_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_bench
	signoff run signoff/rtu_top_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_eco_bench

ci-flow: synth-slice route-slice views-slice synth-top route-top route-top-eco

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(SLICE)/placed.def $(TOP)/placed.def $(SLICE)/views/rtu_slice.lef
	LEVEL=rtu_slice DEF=$(SLICE)/placed.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=rtu_top DEF=$(TOP)/placed.def SLICE_LEF=$(SLICE)/views/rtu_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a top whose slice 4 stands in N instead of FS.
# It passes only when the check ran to its verdict and named the slice rows.
FAULT_DIR := $(BUILD)/ci/floorplan_fault

check-floorplan-fault: $(TOP)/placed.def $(SLICE)/views/rtu_slice.lef
	@mkdir -p $(FAULT_DIR)
	sed '/^ *- u_slice_4 rtu_slice /s/ FS ;$$/ N ;/' $(TOP)/placed.def > $(FAULT_DIR)/rtu_top.def
	grep -q '^ *- u_slice_4 rtu_slice .* N ;$$' $(FAULT_DIR)/rtu_top.def
	! LEVEL=rtu_top DEF=$(FAULT_DIR)/rtu_top.def SLICE_LEF=$(SLICE)/views/rtu_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FAULT_DIR)/check.log 2>&1
	grep '^FAIL slices 0 to 3' $(FAULT_DIR)/check.log
	grep '^FLOORPLAN CHECK FAIL' $(FAULT_DIR)/check.log

# Routed layouts: utilization at freeze, SLVT share, channels and the rest of the floorplan targets,
# and the top's cells by kind (hold and repair buffers told by the names that the repairs give them).
.PHONY: final-figures
final-figures: $(SLICE)/final.def $(FINAL_TOP)/final.def $(SLICE)/views/rtu_slice.lef
	LEVEL=rtu_slice DEF=$(SLICE)/final.def ROUTED=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=rtu_top DEF=$(FINAL_TOP)/final.def ROUTED=1 SLICE_LEF=$(SLICE)/views/rtu_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=rtu_top DEF=$(FINAL_TOP)/final.def SLICE_LEF=$(SLICE)/views/rtu_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit scripts/cell_kinds.tcl

# PLACED TIMING
# Placed WNS may be at most 5% of the period negative before the clock tree is built.
# A level below that fails unless signoff/pending lists placed_wns_LEVEL.
PLACED_WNS_GOAL_PS := -34

placed-timing: $(SLICE)/7_detail_place.odb $(TOP)/7_detail_place.odb
	@for level in rtu_slice rtu_top; do \
	  summary=$(BUILD)/$$level/reports/placed_summary.txt; \
	  wns=$$(awk '$$1 == "wns_ps" { print $$2 }' $$summary); \
	  if [ -z "$$wns" ]; then echo "placed timing: no wns_ps in $$summary"; exit 1; fi; \
	  if awk -v wns="$$wns" -v goal=$(PLACED_WNS_GOAL_PS) 'BEGIN { exit !(wns < goal) }'; then \
	    if grep -q "^placed_wns_$$level[[:space:]]" signoff/pending 2>/dev/null; then \
	      echo "placed timing: $$level WNS $$wns ps, below $(PLACED_WNS_GOAL_PS) ps and pending"; \
	    else \
	      echo "placed timing: $$level WNS $$wns ps, below $(PLACED_WNS_GOAL_PS) ps"; exit 1; \
	    fi; \
	  else \
	    echo "placed timing: $$level WNS $$wns ps"; \
	  fi; \
	done

# ROUTED CHECKS
# Each level's finishing stage leaves these figures. A violation, an unrouted net, an unsupplied pin, an
# unconstrained endpoint or negative slack fails unless signoff/pending lists routed_LEVEL_FIGURE,
# and so does a constraint of the finishing session that matched nothing. The fault gives the slice one
# router violation and one unmatched constraint, and the check must name both.
ROUTED_FAULT_DIR := $(BUILD)/ci/routed_fault

.PHONY: routed-checks routed-checks-fault

routed-checks: $(SLICE)/12_finish.odb $(FINAL_TOP)/12_finish.odb scripts/check_routed.sh
	status=0; \
	  scripts/check_routed.sh rtu_slice $(SLICE)/reports/final_summary.txt $(SLICE)/logs/12_finish.log signoff/pending || status=1; \
	  scripts/check_routed.sh rtu_top $(FINAL_TOP)/reports/final_summary.txt $(FINAL_TOP)/logs/12_finish.log signoff/pending || status=1; \
	  exit $$status

routed-checks-fault: $(SLICE)/12_finish.odb scripts/check_routed.sh
	@mkdir -p $(ROUTED_FAULT_DIR)
	sed 's/^route_violations .*/route_violations 1/' $(SLICE)/reports/final_summary.txt > $(ROUTED_FAULT_DIR)/final_summary.txt
	{ cat $(SLICE)/logs/12_finish.log; echo "[WARNING STA-0366] port 'req_nothing' not found."; } > $(ROUTED_FAULT_DIR)/12_finish.log
	! scripts/check_routed.sh rtu_slice $(ROUTED_FAULT_DIR)/final_summary.txt $(ROUTED_FAULT_DIR)/12_finish.log \
	  signoff/pending > $(ROUTED_FAULT_DIR)/check.log 2>&1
	grep '^routed: rtu_slice route_violations 1 FAIL' $(ROUTED_FAULT_DIR)/check.log
	grep '^routed: rtu_slice 1 constraints match nothing FAIL' $(ROUTED_FAULT_DIR)/check.log

# FLAT TIMING
# Both levels are timed as one design on the routed netlists and extracted parasitics, at each corner.
# The fault makes slice 3's clock 150 ps late, and the check must then fail on the core skew.
FLAT_DIR    := $(BUILD)/flat
FLAT_INPUTS := $(FINAL_TOP)/final.v $(SLICE)/final.v $(FINAL_TOP)/final.spef $(SLICE)/final.spef
flat_env     = TOP_NETLIST=$(FINAL_TOP)/final.v SLICE_NETLIST=$(SLICE)/final.v TOP_SPEF=$(FINAL_TOP)/final.spef \
               SLICE_SPEF=$(SLICE)/final.spef PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: flat-timing flat-timing-fault

flat-timing: $(FLAT_DIR)/SS.pass $(FLAT_DIR)/FF.pass

$(FLAT_DIR)/%.pass: scripts/flat_timing.tcl constraints/rtu_top.func.sdc constraints/rtu_slice.func.sdc $(FLAT_INPUTS)
	@mkdir -p $(@D)
	$(flat_env) CORNER=$* REPORT=$(@D)/$*.rpt $(PNR_RUN) $< > $(@D)/$*.log 2>&1; \
	  status=$$?; grep '^FAIL\|^FIGURE\|^FLAT TIMING' $(@D)/$*.log; exit $$status
	touch $@

flat-timing-fault: scripts/flat_timing.tcl constraints/rtu_top.func.sdc constraints/rtu_slice.func.sdc $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)/fault
	! $(flat_env) CORNER=SS FAULT=skew REPORT=$(FLAT_DIR)/fault/SS.rpt $(PNR_RUN) $< > $(FLAT_DIR)/fault/SS.log 2>&1
	grep '^FAULT skew: [0-9]* clock pins' $(FLAT_DIR)/fault/SS.log
	grep '^FAIL core skew' $(FLAT_DIR)/fault/SS.log
	grep '^FLAT TIMING FAIL' $(FLAT_DIR)/fault/SS.log

# FOUR-STATE CHECK AND NETLIST LATENCY
# No control output of the top may be unknown after reset, idle or with one lookup from every host.
# The fault leaves one completion valid open, which must be named. The read run adds one register
# read through the core; it resolves since the bridge's request tag is reset (design review row G4).
# The netlist latency run ends with the bench's lone request and held channel phases, on the routed
# netlists too. Both runs take the patched RTL and bench of the ECO.
XCHECK_DIR := $(BUILD)/xcheck
xcheck_env  = SCAN_SIM=$(SCAN_SIM) SIM_OPTIONS="$(SIM_OPTIONS)" FLOW_HOME=$(FLOW_HOME) RTU_PKG=$(ECO_PKG) DESIGN_DIR=$(ECO_SRC)/designs
final_netlists = $(FINAL_TOP)/final.v $(SLICE)/final.v
# The four-state run reads its bench and the cell models from tb/, which the patches leave alone.
# This stops it if a patch ever changes them.
xcheck_bench_unpatched = cmp tb/rtu_xcheck_tb.sv $(ECO_SRC)/tb/rtu_xcheck_tb.sv && diff -r tb/models $(ECO_SRC)/tb/models

.PHONY: xcheck xcheck-read netlist-latency

xcheck: $(final_netlists) scripts/xcheck.sh tb/rtu_xcheck_tb.sv $(ECO_SRC)/patched.stamp
	$(xcheck_bench_unpatched)
	$(xcheck_env) scripts/xcheck.sh rtl $(XCHECK_DIR) check
	$(xcheck_env) scripts/xcheck.sh netlist $(XCHECK_DIR) $(final_netlists) check
	$(xcheck_env) scripts/xcheck.sh netlist $(XCHECK_DIR) $(final_netlists) lookup
	$(xcheck_env) scripts/xcheck.sh netlist $(XCHECK_DIR) $(final_netlists) fault

xcheck-read: $(final_netlists) scripts/xcheck.sh tb/rtu_xcheck_tb.sv $(ECO_SRC)/patched.stamp
	$(xcheck_bench_unpatched)
	$(xcheck_env) scripts/xcheck.sh netlist $(XCHECK_DIR) $(final_netlists) read

# The latency script takes the bench from tb/ of the folder that it runs in, so it runs in the patched copy.
netlist-latency: $(final_netlists) scripts/netlist_latency.sh $(ECO_SRC)/patched.stamp
	cd $(ECO_SRC) && SCAN_SIM=$(SCAN_SIM) SIM_OPTIONS="$(SIM_OPTIONS)" FLOW_HOME=$(FLOW_HOME) RTU_PKG=$(abspath $(ECO_PKG)) \
	  SIM_RANDOM_START="$(SIM_RANDOM_START)" $(CURDIR)/scripts/netlist_latency.sh $(abspath $(XCHECK_DIR)) $(abspath $(final_netlists))

# CROSSBAR STRESS
# The crossbar alone against the bench's own slice and channel models: held channels with a streamed and a
# read channel behind them, a lone request at a channel two slices keep busy, random traffic with held
# channels, an adversary that times its sends and its target channel's credits from the matcher's pointers
# and the slices' accept orders, and channels that free their entries only in late windows or in bursts.
# Waits are counted in batches in which the request's channel has a free credit. A request fails the run
# once it has waited more than (k + 1) x XBAR_MATCH_LIMIT such batches, k being the requests ahead of it in
# its queue when it arrived, and a lone request also fails after 40 cycles. Every accept of both iterations
# is held to the bench's own copy of the slices' orders. The fault run patches a copy of
# the crossbar back to the accept pointer that rests at most 32 batches on a channel. With late credit
# pulses at some phases, that pointer passes the victim's channel only while it has no credit, and the
# victim request must then be reported as not matched. The crossbar and the bench are those of the ECO's
# patched copy.
XBAR_DIR         := $(BUILD)/xbar_stress
# The interface's bound for the request and for each one ahead of it. A turn lasts at most 32 batches with a free credit
# (2 at its start, 15 grants and a batch skipped after each while the granted request is reserved), so
# a request at the head of its queue is matched within 7 x 32 + 31 = 255 of them.
XBAR_MATCH_LIMIT ?= 256
xbar_sources      = $(ECO_PKG) $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/rtl/rtu_clock_gate.sv
xbar_rtl          = $(ECO_SRC)/rtl/rtu_xbar.sv
xbar_bench        = $(ECO_SRC)/tb/rtu_xbar_tb.sv

.PHONY: xbar-stress xbar-stress-fault

xbar-stress: $(xbar_sources) $(xbar_rtl) $(xbar_bench)
	@mkdir -p $(XBAR_DIR)
	$(call SIM_BENCH,rtu_xbar_tb) $(xbar_sources) $(xbar_rtl) $(xbar_bench) +match_limit=$(XBAR_MATCH_LIMIT) \
	  > $(XBAR_DIR)/stress.log 2>&1; \
	  status=$$?; grep '^FIGURE\|^ERROR\|^XBAR STRESS\|errors$$' $(XBAR_DIR)/stress.log; exit $$status

xbar-stress-fault: $(xbar_sources) $(xbar_rtl) $(xbar_bench) eco/matcher/xbar_fault.patch
	@mkdir -p $(XBAR_DIR)/fault
	cp $(xbar_rtl) $(XBAR_DIR)/fault/rtu_xbar.sv
	patch --quiet $(XBAR_DIR)/fault/rtu_xbar.sv eco/matcher/xbar_fault.patch
	grep -q 'ACCEPT_REST_LIMIT' $(XBAR_DIR)/fault/rtu_xbar.sv
	! grep -q 'accept_order' $(XBAR_DIR)/fault/rtu_xbar.sv
	! $(call SIM_BENCH,rtu_xbar_tb) $(xbar_sources) $(XBAR_DIR)/fault/rtu_xbar.sv $(xbar_bench) \
	  +match_limit=$(XBAR_MATCH_LIMIT) > $(XBAR_DIR)/fault/stress.log 2>&1
	grep -m 2 '^ERROR cycle [0-9]*: late_credit hang .*: slice [0-7] request [0-9]* not matched at channel 0 after [0-9]* batches with a free credit (limit $(XBAR_MATCH_LIMIT))' \
	  $(XBAR_DIR)/fault/stress.log
	grep '^XBAR STRESS FAIL' $(XBAR_DIR)/fault/stress.log

# BUS PLAN
# Repeated-wire delay per layer and pitch at each corner, and the placed top held to the plan. The routed top
# is also held to the plan's layers, repeater spacing and flight budgets, timed on its final SPEF at SS and FF.
# The fault moves one register of the configuration station out of the spine to the north-east; the flight
# fault cuts the slice reset hop's budget in the check's own session, and the check must then fail on it.
BUS_DIR := $(BUILD)/busplan
bus_routed_env = DEF=$(FINAL_TOP)/final.def SPEF=$(FINAL_TOP)/final.spef SLICE_LEF=$(SLICE)/views/rtu_slice.lef \
  SLICE_LIB=$(SLICE)/views/rtu_slice_CORNER.lib LEVEL=rtu_top BUILD_DIR=$(FINAL_TOP) PLATFORM_DIR=$(PLATFORM_DIR)
bus_routed_inputs = $(FINAL_TOP)/final.def $(FINAL_TOP)/final.spef $(slice_views) scripts/check_bus_plan.tcl flow/setup.tcl \
  flow/rtu_top.cfg.tcl constraints/rtu_top.func.sdc

.PHONY: wire-delay check-bus-plan check-bus-plan-final check-bus-plan-fault check-bus-plan-flight-fault

wire-delay: $(BUS_DIR)/wire_delay_SS.log $(BUS_DIR)/wire_delay_FF.log

$(BUS_DIR)/wire_delay_%.log: scripts/wire_delay.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* WORK_DIR=$(@D) $(OPENROAD) -no_init -no_splash -exit $< > $@.new 2>&1
	mv $@.new $@
	grep '^FIGURE wire_best' $@

check-bus-plan: $(TOP)/placed.def $(SLICE)/views/rtu_slice.lef
	@mkdir -p $(BUS_DIR)
	DEF=$(TOP)/placed.def SLICE_LEF=$(SLICE)/views/rtu_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) PENDING=signoff/pending \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_bus_plan.tcl > $(BUS_DIR)/check.log 2>&1; \
	  status=$$?; grep '^FAIL\|^FIGURE\|^PENDING\|^BUS PLAN' $(BUS_DIR)/check.log; exit $$status

check-bus-plan-final: $(bus_routed_inputs)
	@mkdir -p $(BUS_DIR)/final
	$(bus_routed_env) PENDING=signoff/pending $(OPENROAD) -no_init -no_splash -exit scripts/check_bus_plan.tcl > $(BUS_DIR)/final/check.log 2>&1; \
	  status=$$?; grep '^FAIL\|^FIGURE\|^PENDING\|^BUS PLAN' $(BUS_DIR)/final/check.log; exit $$status

# The flight fault reads no pending list, so that no listed miss can stand in for the one it makes.
check-bus-plan-flight-fault: $(bus_routed_inputs)
	@mkdir -p $(BUS_DIR)/flight_fault
	! $(bus_routed_env) PENDING= FAULT=budget $(OPENROAD) -no_init -no_splash -exit scripts/check_bus_plan.tcl > $(BUS_DIR)/flight_fault/check.log 2>&1
	grep '^FAULT budget: ' $(BUS_DIR)/flight_fault/check.log
	grep '^FAIL flight slice [0-7] reset stage to slice [0-7] [0-9.]* ps at SS, budget 20.0 ' $(BUS_DIR)/flight_fault/check.log
	grep '^BUS PLAN CHECK FAIL' $(BUS_DIR)/flight_fault/check.log

check-bus-plan-fault: $(TOP)/placed.def $(SLICE)/views/rtu_slice.lef
	@mkdir -p $(BUS_DIR)/fault
	sed '/^ *- u_cfg_station\.fwd_valid_out\$$_DFF_P_ /s/( [0-9]* [0-9]* )/( 500040 440100 )/' \
	  $(TOP)/placed.def > $(BUS_DIR)/fault/rtu_top.def
	grep -q '^ *- u_cfg_station\.fwd_valid_out\$$_DFF_P_.*( 500040 440100 )' $(BUS_DIR)/fault/rtu_top.def
	! DEF=$(BUS_DIR)/fault/rtu_top.def SLICE_LEF=$(SLICE)/views/rtu_slice.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_bus_plan.tcl > $(BUS_DIR)/fault/check.log 2>&1
	grep '^FAIL CFG u_cfg_station ' $(BUS_DIR)/fault/check.log
	grep '^BUS PLAN CHECK FAIL' $(BUS_DIR)/fault/check.log

# PORT SHARES
# The slice's functional constraints, read on its synthesized netlist, must apply at every bit of every port
# exactly the share and minimum that the bus plan's table gives that port. The fault widens the read data's
# pattern so that it also takes in cfg_rdata_valid, which must then be named.
SHARES_DIR := $(BUILD)/port_shares
shares_env  = LEVEL=rtu_slice BUILD_DIR=$(SLICE) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(SLICE)/synth.v BUS_PLAN=doc/bus_plan.rst

.PHONY: check-port-shares check-port-shares-fault

check-port-shares: $(SLICE)/synth.v constraints/rtu_slice.func.sdc doc/bus_plan.rst scripts/check_port_shares.tcl
	@mkdir -p $(SHARES_DIR)
	$(shares_env) MODE_SDC=constraints/rtu_slice.func.sdc WORK_DIR=$(SHARES_DIR) \
	  $(PNR_RUN) scripts/check_port_shares.tcl > $(SHARES_DIR)/check.log 2>&1; \
	  status=$$?; grep '^PORT\|^FAIL' $(SHARES_DIR)/check.log; exit $$status

check-port-shares-fault: $(SLICE)/synth.v constraints/rtu_slice.func.sdc doc/bus_plan.rst scripts/check_port_shares.tcl
	@mkdir -p $(SHARES_DIR)/fault
	sed 's/\[get_ports {cfg_rdata\[\*\]}\]/[get_ports cfg_rdata*]/' constraints/rtu_slice.func.sdc > $(SHARES_DIR)/fault/rtu_slice.func.sdc
	grep -q 'get_ports cfg_rdata\*' $(SHARES_DIR)/fault/rtu_slice.func.sdc
	! $(shares_env) MODE_SDC=$(SHARES_DIR)/fault/rtu_slice.func.sdc WORK_DIR=$(SHARES_DIR)/fault \
	  $(PNR_RUN) scripts/check_port_shares.tcl > $(SHARES_DIR)/fault/check.log 2>&1
	grep '^PORT cfg_rdata_valid .* FAIL$$' $(SHARES_DIR)/fault/check.log
	grep '^PORT SHARES FAIL' $(SHARES_DIR)/fault/check.log

# HAND-OFF
# Everything chip integration takes, in one folder with a manifest: the routed top (GDS with the slices and
# cells merged in, DEF, netlist, SPEF, abstract and Liberty), the slice's netlist, SPEF, abstract and Liberty,
# the constraints of each level and mode written out resolved, the slice port budgets and the bus plan.
# Every file is written from the routed databases of this build.
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
MODES        := func shift

handoff_copies = rtu_top.gds rtu_top.def rtu_top.v rtu_top.spef rtu_top.lef rtu_slice.v rtu_slice.spef rtu_slice.lef bus_plan.rst
handoff_files  = $(handoff_copies) $(foreach level,rtu_top rtu_slice,$(foreach corner,$(CORNERS),$(level)_$(corner).lib)) \
                 $(foreach level,rtu_top rtu_slice,$(foreach mode,$(MODES),$(level).$(mode).sdc)) \
                 rtu_slice.budgets.txt rtu_top.bus_plan_check.txt

.PHONY: handoff handoff-sdc-fault

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(handoff_files)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) $(SLICE)/12_finish.odb $(FINAL_TOP)/12_finish.odb > $(HANDOFF_WORK)/MANIFEST.txt
	cp $(HANDOFF_WORK)/MANIFEST.txt $@

# Copies of what the flow and the view sessions wrote
$(HANDOFF)/rtu_top.gds: $(FINAL_TOP)/final.gds
$(HANDOFF)/rtu_top.def: $(FINAL_TOP)/final.def
$(HANDOFF)/rtu_top.v: $(FINAL_TOP)/final.v
$(HANDOFF)/rtu_top.spef: $(FINAL_TOP)/final.spef
$(HANDOFF)/rtu_slice.v: $(SLICE)/final.v
$(HANDOFF)/rtu_slice.spef: $(SLICE)/final.spef
$(HANDOFF)/rtu_top.lef: $(FINAL_TOP)/views/rtu_top.lef
$(HANDOFF)/rtu_slice.lef: $(SLICE)/views/rtu_slice.lef
$(HANDOFF)/bus_plan.rst: doc/bus_plan.rst

$(addprefix $(HANDOFF)/,$(handoff_copies)):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/rtu_top_%.lib: $(FINAL_TOP)/views/rtu_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The slice's Liberty must carry its clock tree paths, which the top balances against.
$(HANDOFF)/rtu_slice_%.lib: $(SLICE)/views/rtu_slice_%.lib
	@mkdir -p $(@D)
	grep -q 'timing_type : min_clock_tree_path' $<
	grep -q 'timing_type : max_clock_tree_path' $<
	cp $< $@

# RESOLVED CONSTRAINTS
# Each mode's constraints are read on the routed database and written out with the port delays as numbers,
# then read back in a session of their own (flow/handoff_sdc.tcl). The fault adds a source line to a copy,
# which the read-back must refuse.
sdc_env = $(stage_env) STAGE=views SDC_OUT=$@ SDC_FIGURES=$(HANDOFF_WORK)/$(basename $(@F)).slack

$(HANDOFF)/rtu_slice.%.sdc: $(SLICE)/12_finish.odb constraints/rtu_slice.%.sdc flow/handoff_sdc.tcl flow/setup.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(sdc_env) LEVEL=rtu_slice BUILD_DIR=$(SLICE) DB_IN=$< MODE_SDC=constraints/rtu_slice.$*.sdc SDC_STEP=write \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/rtu_slice.$*.write.log 2>&1
	$(sdc_env) LEVEL=rtu_slice BUILD_DIR=$(SLICE) DB_IN=$< SDC_STEP=check \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/rtu_slice.$*.check.log 2>&1; \
	  status=$$?; grep '^PORT\|^FAIL\|^RESOLVED' $(HANDOFF_WORK)/rtu_slice.$*.check.log; exit $$status

$(HANDOFF)/rtu_top.%.sdc: $(FINAL_TOP)/12_finish.odb constraints/rtu_top.%.sdc flow/handoff_sdc.tcl flow/setup.tcl $(slice_views)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(sdc_env) LEVEL=rtu_top BUILD_DIR=$(FINAL_TOP) DB_IN=$< MODE_SDC=constraints/rtu_top.$*.sdc SDC_STEP=write \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/rtu_top.$*.write.log 2>&1
	$(sdc_env) LEVEL=rtu_top BUILD_DIR=$(FINAL_TOP) DB_IN=$< SDC_STEP=check \
	  $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/rtu_top.$*.check.log 2>&1; \
	  status=$$?; grep '^PORT\|^FAIL\|^RESOLVED' $(HANDOFF_WORK)/rtu_top.$*.check.log; exit $$status

handoff-sdc-fault: $(HANDOFF)/rtu_slice.func.sdc
	@mkdir -p $(HANDOFF_WORK)/fault
	{ cat $<; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_WORK)/fault/rtu_slice.func.sdc
	! $(stage_env) STAGE=views LEVEL=rtu_slice BUILD_DIR=$(SLICE) DB_IN=$(SLICE)/12_finish.odb SDC_STEP=check \
	  SDC_OUT=$(HANDOFF_WORK)/fault/rtu_slice.func.sdc SDC_FIGURES=$(HANDOFF_WORK)/rtu_slice.func.slack $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/fault/check.log 2>&1
	grep "^FAIL the file still holds 'source " $(HANDOFF_WORK)/fault/check.log
	grep '^RESOLVED SDC FAIL' $(HANDOFF_WORK)/fault/check.log

# PORT BUDGETS AND BUS PLAN
# The flat runs are the project's own check, which fails on the listed budget misses; the table only needs
# each run to reach its verdict, and it carries the verdict with it.
$(HANDOFF_WORK)/flat_%.rpt: scripts/flat_timing.tcl constraints/rtu_top.func.sdc constraints/rtu_slice.func.sdc $(FLAT_INPUTS)
	@mkdir -p $(@D)
	-$(flat_env) CORNER=$* REPORT=$@.new $(PNR_RUN) $< > $(@D)/flat_$*.log 2>&1
	grep -q '^FLAT TIMING \(PASS\|FAIL\)$$' $@.new
	mv $@.new $@

$(HANDOFF)/rtu_slice.budgets.txt: $(HANDOFF_WORK)/flat_SS.rpt $(HANDOFF_WORK)/flat_FF.rpt scripts/port_budgets.py
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py $(HANDOFF_WORK)/flat_SS.rpt $(HANDOFF_WORK)/flat_FF.rpt $@

$(HANDOFF)/rtu_top.bus_plan_check.txt: $(bus_routed_inputs)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(bus_routed_env) PENDING=signoff/pending $(OPENROAD) -no_init -no_splash -exit scripts/check_bus_plan.tcl > $(HANDOFF_WORK)/bus_plan_check.log 2>&1
	grep '^BUS PLAN CHECK PASS' $(HANDOFF_WORK)/bus_plan_check.log
	cp $(HANDOFF_WORK)/bus_plan_check.log $@
