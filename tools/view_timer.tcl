# The router's timer counts inputs of one gate that switch together, which
# sign-off's timer does not. With scan_en held at 0 that put up to 84 ps onto
# the minimum period of clk in the views.
set_joint_inputs 0
