# Low-power stepping D0 from the clock tree on: A0's settings with D0's own
# clock steps, which keep every memory behind its clock gate
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))d0_config.mk

export PRE_CTS_TCL = $(NBU_FLOW_DIR)/d0_clock_tree.tcl
export POST_CTS_TCL = $(NBU_FLOW_DIR)/d0_post_cts.tcl

# The gate and its buffer take about 50 ps, one or two levels of the tree,
# so the nets that may drive a gate lie farther out than A0's.
export NBU_MACRO_CLOCK_REACH = 80

# The lead is judged on placement estimates. In the first routed D0 the
# history banks lost up to 13 ps of it to their routed clock wires and were
# clocked 3 ps after their launching registers at the fast corner. With a
# lead of 20 ps and A0's window, leads of up to 48 ps at the slow corner
# took the skew over all sinks to 84 ps, so D0 asked a lead of 15 ps and
# took back all but 5 ps more. D0's layout after the port rules then lost up
# to 16 ps on the memories tapped on one leaf net (gamma bank 3 and row
# buffer banks 2 and 3): gamma bank 3 was clocked 0.5 ps after its earliest
# launching register at the slow corner. D0 now asks a lead of 20 ps with
# the window of 5 ps.
export NBU_MACRO_CLOCK_LEAD = 20
export NBU_MACRO_CLOCK_WINDOW = 5

# hold repair margin: A0's 20 ps (flow/route.mk). D0's first layout after
# the port rules missed hold by 3.6 ps at FF on sign-off's timer from
# scan_in[3] to the head of its chain beside the pin, as A0's did.
