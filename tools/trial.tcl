# Trials of the ECO stage: a change that can be taken back whole, with its wiring, parasitics and
# constraints. The layout tool's own commands; sourced by flow/eco.tcl alone, so that the stages
# before the ECO stage do not depend on this file.

# Opens a trial; what follows can be kept or taken back by close_trial.
proc open_trial {} {
    begin_trial
}

# Ends the newest trial: keeps what was done since open_trial if keep is 1, else takes it back.
proc close_trial {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}
