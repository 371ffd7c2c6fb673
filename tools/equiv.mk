# EQUIVALENCE
# The last netlist of each level, written from its routed database, against the RTL.
# The slice is compared with its SRAMs at their pins, the top with the slice as a black box.
# The checker refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder of build/LEVEL/equiv with its inputs in in/.
# The synthesis stages of the level go along as hints; without them the top ran past 700 s unproved.

EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 600
EQUIV_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS     = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,\
                   AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                 $(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib

.PHONY: equiv equiv-slice equiv-top

# equiv_level LEVEL BUILD_DIR RTL_FILES BLACK_BOXES
define equiv_level
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in
	DB_IN=$(2)/12_finish.odb NET_OUT=$(2)/equiv/in/net.v $(PNR_RUN) tools/equiv/netlist.tcl > $(2)/equiv/netlist.log 2>&1
	grep 'equiv netlist:' $(2)/equiv/netlist.log
	cp -r $(2)/synth/stages $(2)/equiv/in/st
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) --remove-port scan_out \
	  --findings $(2)/equiv/in/ref.findings -o $(2)/equiv/in/ref.v $(3) > $(2)/equiv/ref.log 2>&1
	{ cat tools/equiv/$(1).yaml; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(2)/equiv/job.yaml
	cd "$$(realpath $(2)/equiv)" && { $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log; echo "$(1) equivalence exit $$status"; exit $$status; }
endef

empty :=
space := $(empty) $(empty)
comma := ,

equiv: equiv-slice equiv-top

equiv-slice: $(SLICE)/12_finish.odb
	$(call equiv_level,rtu_slice,$(SLICE),$(SLICE_FILES),)

# The delivered top is the ECO's, so its netlist is compared with the patched copy of the RTL.
equiv-top: $(FINAL_TOP)/12_finish.odb $(FINAL_TOP_FILES)
	$(call equiv_level,rtu_top,$(FINAL_TOP),$(FINAL_TOP_FILES),rtu_slice)
