# Speed grade C0 from the clock tree on: A0's settings with C0's
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))c0_config.mk

export NBU_SDC = $(NBU_C0)/constraints/flow.sdc

# hold repair margin, in ps (A0 takes 20, flow/route.mk)
export HOLD_SLACK_MARGIN = 10
