# the router that runs the place and route flow
OPENROAD_EXE = /usr/local/bin/laypnr

# options of its own that the levels' settings name: the tree builder turns
# a pin's clock latency into skew, and hold repair pads only the ends under
# the margin
FLOW_TOOL_SETTINGS = 'CTS_LATENCY_AS_SKEW=-latency_as_skew' 'HOLD_MISSED_ONLY=-hold_missed_only'
