include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/ste_engine/config.mk

# the engine routed up to the top's layer
export MAX_ROUTING_LAYER = TopMetal1
