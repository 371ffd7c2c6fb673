# MATCHER ECO
# rtl/ and tb/ stay as at 2b5fd3e, so make rebuilds the frozen top. The matcher change is applied from
# eco/matcher to a copy in ECO_SRC, and the ECO's stages run on the frozen top's finished database.
ECO_SRC     := $(BUILD)/eco_src
ECO         := $(BUILD)/rtu_top_eco
FINAL_TOP   := $(ECO)
ECO_PATCHES := eco/matcher/rtu_xbar.patch eco/matcher/bench.patch

ECO_PKG       := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTU_PKG))
ECO_TOP_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_FILES))
# The RTL that the delivered top's netlist is compared with
FINAL_TOP_FILES := $(ECO_TOP_FILES)

.PHONY: eco-source synth-top-eco route-top-eco

# PATCHED COPY
# rtl/, tb/ and designs/ are copied and patched again whenever the content of any of them or of a patch
# changes. The copy's design description names the copy's files, relative to the project's root.
eco_inputs := $(sort $(shell find rtl tb designs -type f))

eco-source: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/source.sig: $(ECO_PATCHES) $(eco_inputs) FORCE
	$(call signature,eco source)

$(ECO_SRC)/patched.stamp: $(ECO_SRC)/source.sig
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/designs
	cp -r rtl tb designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' designs/rtu_top.json > $(ECO_SRC)/designs/rtu_top.json
	touch $@

eco_copies := $(filter $(ECO_SRC)/%,$(ECO_TOP_FILES) $(ECO_PKG)) $(ECO_SRC)/designs/rtu_top.json \
  $(ECO_SRC)/tb/rtu_xbar_tb.sv $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/rtl/rtu_clock_gate.sv

$(sort $(eco_copies)): $(ECO_SRC)/patched.stamp ;

# SYNTHESIS
synth-top-eco: $(ECO)/synth.v

$(ECO)/synth.sig: $(SYNTH_SCRIPT) $(ECO_TOP_FILES) constraints/rtu_top.func.sdc $(ECO_SRC)/designs/rtu_top.json FORCE
	$(call signature,$(SYNTH))

$(ECO)/synth.v: $(ECO)/synth.sig
	@mkdir -p $(@D)/logs
	$(synth_env) SYNTH_TOP=rtu_top SYNTH_SDC=constraints/rtu_top.func.sdc SYNTH_FILES="$(ECO_TOP_FILES)" \
	  SYNTH_MACROS="" SYNTH_BLACKBOX="rtu_slice" \
	  $(SYNTH_RUN) > $(@D)/logs/synth.log 2>&1

# CHANGED CONES
# The patch stage reads the next-state logic of the matcher's registers from the patched netlist: the
# first iteration's results, the final match and what follows from it, the grant pointers and the
# accept orders. The accept pointers are retired.
ECO_REGISTERS := ^u_xbar\.(accept_order|grant_pointer|accept_held|request_held|slice_matched_held|chan_requested_held|final_match|credit_valid|credit_chan)\[
ECO_RETIRED   := ^u_xbar\.accept_pointer\[

$(ECO)/cones.sig: $(ECO)/synth.v eco/matcher/cones.tcl $(slice_views) flow/setup.tcl flow/rtu_top.cfg.tcl FORCE
	$(call signature,$(ECO_REGISTERS))

$(ECO)/cones.tcl: $(ECO)/cones.sig
	@mkdir -p $(ECO)/logs
	$(stage_env) LEVEL=rtu_top STAGE=eco_cones BUILD_DIR=$(ECO) NETLIST=$(ECO)/synth.v ECO_REGISTERS='$(ECO_REGISTERS)' \
	  CONES_OUT=$@ $(PNR_RUN) eco/matcher/cones.tcl > $(ECO)/logs/eco_cones.log 2>&1

# LAYOUT STAGES
# eco_stage FILE STAGE SCRIPT INPUT EXTRA_INPUTS EXTRA_ENV, one session a stage as in pnr_stage.
define eco_stage
$(ECO)/$(1).sig: $(3) $(4) $(5) $(slice_views) flow/setup.tcl flow/rtu_top.cfg.tcl constraints/rtu_top.func.sdc $(wildcard tools/hooks/$(2).*.tcl) FORCE
	$$(call signature,$(DESC_PER_BUCKET) $(BUCKET_BANKS) $(THREADS) $(6))

$(ECO)/$(1).odb: $(ECO)/$(1).sig
	@mkdir -p $(ECO)/logs $(ECO)/reports
	$(stage_env) LEVEL=rtu_top STAGE=$(2) BUILD_DIR=$(ECO) NETLIST=$(ECO)/synth.v $(6) \
	  DB_IN=$(4) DB_OUT=$$@ $(PNR_RUN) $(3) > $(ECO)/logs/$(2).log 2>&1
endef

# The repair stage holds the paths into the slices and the C0 stations to their slack in the frozen
# layout, which this session of the frozen database writes.
$(ECO)/reference.sig: $(TOP)/12_finish.odb eco/matcher/reference.tcl eco/matcher/watched.tcl $(slice_views) flow/setup.tcl \
  flow/rtu_top.cfg.tcl constraints/rtu_top.func.sdc $(wildcard tools/hooks/eco_reference.*.tcl) FORCE
	$(call signature,$(DESC_PER_BUCKET) $(BUCKET_BANKS) $(THREADS))

$(ECO)/reference_slack.txt: $(ECO)/reference.sig
	@mkdir -p $(ECO)/logs
	$(stage_env) LEVEL=rtu_top STAGE=eco_reference BUILD_DIR=$(ECO) DB_IN=$(TOP)/12_finish.odb REFERENCE_OUT=$@ \
	  $(PNR_RUN) eco/matcher/reference.tcl > $(ECO)/logs/eco_reference.log 2>&1

$(eval $(call eco_stage,1_patch,eco_patch,eco/matcher/patch.tcl,$(TOP)/12_finish.odb,$(ECO)/cones.tcl $(TOP)/reports/scan_chains.txt,CONES=$(ECO)/cones.tcl FROZEN_SCAN_REPORT=$(TOP)/reports/scan_chains.txt ECO_RETIRED='$(ECO_RETIRED)'))
$(eval $(call eco_stage,2_repair,eco_repair,eco/matcher/repair.tcl,$(ECO)/1_patch.odb,$(ECO)/reference_slack.txt eco/matcher/watched.tcl,REFERENCE=$(ECO)/reference_slack.txt))
$(eval $(call eco_stage,12_finish,12_finish,flow/finish.tcl,$(ECO)/2_repair.odb))

route-top-eco: $(ECO)/12_finish.odb $(ECO)/final.gds

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/12_finish.odb

# The scan shift reads the chain lengths from the level's reports, which the patch stage writes.
$(ECO)/reports/scan_chains.txt: $(ECO)/1_patch.odb ;
$(TOP)/reports/scan_chains.txt: $(TOP)/5_scan_stitch.odb ;

$(ECO)/final.gds: $(ECO)/final.def $(SLICE)/final.gds $(SLICE)/views/rtu_slice.lef
	$(call gds_merge,rtu_top,$(abspath $(SLICE)/views/rtu_slice.lef),$(abspath $(SLICE)/final.gds))

$(ECO)/scan/netlist.v: $(ECO)/12_finish.odb $(ECO)/reports/scan_chains.txt scripts/scan_netlist.tcl flow/setup.tcl flow/rtu_top.cfg.tcl
	@mkdir -p $(@D)
	$(stage_env) LEVEL=rtu_top STAGE=scan BUILD_DIR=$(ECO) DB_IN=$< SCAN_DIR=$(@D) \
	  $(PNR_RUN) scripts/scan_netlist.tcl > $(@D)/netlist.log 2>&1

# SIGN-OFF
.PHONY: signoff-top-eco

signoff-top-eco: route-top-eco views-slice $(ECO_SRC)/patched.stamp
	signoff run signoff/rtu_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rtu_top_eco
