# ============================================================================
# lane_config_m7.mk    Lane flow settings with signals allowed on M7
# ============================================================================
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/wge_lane/config.mk

export MAX_ROUTING_LAYER = M7
