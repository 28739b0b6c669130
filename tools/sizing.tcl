# Sizing settings of laypnr, kept in the design from the floorplan on

# Timing-driven placement and setup repair give the slack beyond their
# margins back for area and power. The margins stay those of the flow's
# repairs, so the plan's 0.3 ns on register paths is kept.
set_opt_config -spend_slack 1
