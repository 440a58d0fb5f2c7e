# spare pools of each level's routed layout

BUILD ?= build
SPARE_LEVELS ?= ctx_slice border_store trembler_lb
SPARE_POOLS_OPTIONS ?=

spare_pools_dir = $(BUILD)/spare_pools

# the flow places a pool within 24 um of every register (32 um in the border
# store) before legalization and repair move cells; 6 um more is allowed
SPARE_MAX_DISTANCE_ctx_slice ?= 30
SPARE_MAX_DISTANCE_border_store ?= 38
SPARE_MAX_DISTANCE_trembler_lb ?= 30

# the top's pools also hold its reset register and synchroniser flops
# the top's revision code, in the base layers
SPARE_REVISION_trembler_lb ?= --revision-code 0x31
SPARE_MIX_trembler_lb ?= --mix nand2=2,nor2=2,inv=2,buf=1,aoi21=1,oai21=1,aoi22=1,oai22=1,xor2=1,sdff=2,icg=1,hold=1,dffr=1,dff=1

.PHONY: spare-pools FORCE

# the report is kept whatever the result, and spare-pools judges its last
# line. A crash leaves no verdict line, so one is added
define spare_pools_level
SPARE_MAX_DISTANCE_$(1) ?= 40

$(spare_pools_dir)/$(1).rpt: FORCE
	@mkdir -p $$(@D)
	@rm -f $(spare_pools_dir)/$(1).tsv
	@python3 scripts/spare_pools.py $(BUILD)/$(1)/final/$(1).def \
	  --lefs $(BUILD)/$(1)/flow/results/asap7/$(1)/base/layout.lefs \
	  --max-distance $$(SPARE_MAX_DISTANCE_$(1)) --tsv $(spare_pools_dir)/$(1).tsv $$(SPARE_MIX_$(1)) $$(SPARE_REVISION_$(1)) $$(SPARE_POOLS_OPTIONS) \
	  > $$@.new 2>&1; \
	status=$$$$?; \
	if [ $$$$status -ne 0 ] && ! tail -n 1 $$@.new | grep -q '^spare pools: .* FAIL'; then \
	  echo "spare pools: $(1) FAIL (exit status $$$$status)" >> $$@.new; \
	fi; \
	mv $$@.new $$@
endef

$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_pools_level,$(level))))

spare-pools: $(foreach level,$(SPARE_LEVELS),$(spare_pools_dir)/$(level).rpt)
	@for report in $^; do \
	  grep '^FAIL ' $$report; \
	  tail -n 1 $$report | grep '^spare pools: ' || echo "spare pools: $$report has no verdict line, FAIL"; \
	done > $(spare_pools_dir)/summary.txt
	@cat $(spare_pools_dir)/summary.txt
	@! grep -q -e '^spare pools: .* FAIL' -e '^FAIL ' $(spare_pools_dir)/summary.txt
