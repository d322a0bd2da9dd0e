# Flow settings of the bad placed partition: signals may reach TopMetal1
export CORE_AREA = 2.88 3.78 1033.44 971.46
export MACRO_PLACE_HALO = 10 10
export MAX_ROUTING_LAYER = TopMetal1
export PIN_ORDER = $(LPC_ROOT)/tests/cases/floorplan_bad_pins.txt
