# Speed grade C0 from the clock tree on: A0's settings with C0's
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))c0_config.mk

export NBU_SDC = $(NBU_C0)/constraints/flow.sdc
