source constraints/lbist_engine.func.sdc

# a clock-path limit under the slew that the engine's tree reaches at its leaves
set_max_transition 0.05 -clock_path [all_clocks]
