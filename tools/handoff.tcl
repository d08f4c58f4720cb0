# TIMING MODELS
# set_joint_inputs 0 has the tool time each input of a gate on its own, as OpenSTA does at the top.
# Under its default of 1 it takes inputs that carry one signal as switching together, and
# write_timing_model then wrote the base's port checks up to 114 ps off the flat block.
proc time_gate_inputs_apart {} {
    set_joint_inputs 0
}
