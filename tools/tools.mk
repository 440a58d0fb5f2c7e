# tool commands, for the top Makefile and the flow

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 4
ROUTER = laypnr
SIM = poppy
EQUIV = eqcheck
STA = sta
SIGNOFF = signoff

export FLOW_HOME ?= /opt/orfs/flow

# macros read after the standard cells, so the cells set the units
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS_ctx_slice = $(KIT_LIB)/fakeregfile_64x64.lib
MACRO_LIBS_border_store = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib
MACRO_LIBS_trembler_lb = views/thermal_droop_sensor_slow.lib

# the top keeps its partitions as instances of their own
SYNTH_BOXES_trembler_lb = ctx_slice border_store

# modules built alone, with their borders kept
SYNTH_KEPT_trembler_lb = revision_code

# synth_command(level, output folder, file list, parameters)
synth_command = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) out=$(2) \
  sdc=constraints/$(1).sdc files="$(3)" params="$(4)" \
  boxes="$(SYNTH_BOXES_$(1))" kept="$(SYNTH_KEPT_$(1))" macro_libs="$(MACRO_LIBS_$(1))" \
  threads=$(SYNTH_THREADS)

# the words that decide a synthesis, for its content stamp
synth_words = $(SYNTH) $(shell $(SYNTH) --version 2>/dev/null) $(SYNTH_THREADS) $(4) $(SYNTH_BOXES_$(1)) $(SYNTH_KEPT_$(1))

budget_command = $(STA) -no_init -exit scripts/budget.tcl
