# Timing settings of the hand-off views
# flow/views.tcl sources this file after the constraints and before it writes the timing model.

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does.
# By default laypnr times such inputs as switching together. On release 1.2's routed bases this
# made res_ready's SS setup arc 7.1 ps more pessimistic than flat sign-off timing at 1,066.7 MHz
# (an OA332x1 whose A inputs share a net took 6.8 ps more), and its SS hold arc 10.6 ps more
# pessimistic at 1,200 MHz. With each input timed alone, every port group of both grades agreed
# with flat timing within 0.6 ps at SS and FF.
set_joint_inputs 0
