export PLATFORM                = asap7
export TECH_LEF                = $(PLATFORM_DIR)/lef/tech.lef
export MIN_ROUTING_LAYER       ?= M2
export MAX_ROUTING_LAYER       ?= M7
