# equivalence of the slice's netlists with its RTL

EQUIV_THREADS = 4
EQUIV_WALL_S = 600

# every cell the synthesis or the flow can place, macros last
equiv_kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_, \
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz))
equiv_libs = $(equiv_kit_libs) $(MACRO_LIBS_$(1))

# physical cells without a Liberty view, dropped from the netlist copy
# only while none of their pins is connected
EQUIV_DROPPED_CELLS = TAPCELL_* FILLER* DECAP*

# ctx_slice
EQUIV_CLOCKS_ctx_slice = core_clk
EQUIV_CONSTANTS_ctx_slice = scan_en=0
EQUIV_REMOVED_PORTS_ctx_slice = scan_out
EQUIV_HINTS_ctx_slice = $(BUILD)/ctx_slice/synth/stages
EQUIV_NETLIST_ctx_slice = $(BUILD)/ctx_slice/place/ctx_slice.v
EQUIV_FINAL_ctx_slice = $(BUILD)/ctx_slice/final/ctx_slice.v

# equiv_recipe(level, netlist, folder)
# the checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/
define equiv_recipe
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equivalence of $(2) with the RTL of $(1) in $(3)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS_$(1))) $(addprefix -G ,$(SYNTH_PARAMS_$(1))) \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(call rtl_files,$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	@python3 tools/equiv_job.py netlist $(2) $(3)/in/netlist.v --top $(1) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS_$(1))) $(foreach cell,$(EQUIV_DROPPED_CELLS),--drop-cell '$(cell)')
	@python3 tools/equiv_job.py job $(3)/job.yaml --top $(1) \
	  --golden in/ref.v --candidate in/netlist.v --boxes in/ref.v.boxes \
	  $(addprefix --lib ,$(call equiv_libs,$(1))) $(addprefix --clock ,$(EQUIV_CLOCKS_$(1))) \
	  $(addprefix --constant ,$(EQUIV_CONSTANTS_$(1))) $(addprefix --hints ,$(EQUIV_HINTS_$(1))) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	@cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict:' eqcheck.out | sed 's/.*Verdict: //'; \
	  if [ $$status -ne 0 ]; then \
	    tail -20 eqcheck.out; \
	    echo "$(2) is not proved equal to the RTL of $(1) (exit $$status)"; exit 1; \
	  fi; }
endef

.PHONY: equiv-ctx_slice equiv-synth-ctx_slice equiv-final-ctx_slice

# the last netlist of the flow, after placement and timing repair
equiv-ctx_slice: $(EQUIV_NETLIST_ctx_slice)
	$(call equiv_recipe,ctx_slice,$<,$(BUILD)/ctx_slice/equiv/place)

equiv-synth-ctx_slice: $(BUILD)/ctx_slice/synth/ctx_slice.v
	$(call equiv_recipe,ctx_slice,$<,$(BUILD)/ctx_slice/equiv/synth)

# the routed netlist, which sign-off's rtl check compares with the RTL by
# bounded proofs: the edge filter's adder trees can exceed them and then rest
# on random runs there, so the whole netlist is proved here with the hints
equiv-final-ctx_slice: $(EQUIV_FINAL_ctx_slice)
	$(call equiv_recipe,ctx_slice,$<,$(BUILD)/ctx_slice/equiv/final)

CI_TARGETS += equiv-ctx_slice
