# laypnr settings of the sessions that write the timing models

# Inputs of one gate that carry one signal are timed one by one, as sign-off's timer takes them. laypnr's default
# times them as switching together, which put 5.2 ps on an AO331x1 of mv_tvalid's path at SS, a delay that
# sign-off and flat timing of the views never see.
set_joint_inputs 0
