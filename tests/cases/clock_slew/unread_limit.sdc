source constraints/lbist_engine.func.sdc

# a limit held in a variable, which the check cannot read from the file
set clock_slew 0.15
set_max_transition $clock_slew -clock_path [all_clocks]
