# Metal-only change of lpc_top_r32 on its routed base. It keeps the base's
# settings under a name of its own, so that its results, logs and reports
# stay apart from the base's.

include $(dir $(DESIGN_CONFIG))../lpc_top_r32/config.mk

export DESIGN_NICKNAME = lpc_top_r32_eco
