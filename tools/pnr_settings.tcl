# repair settings, read by every stage once the design is loaded
# the outline is fixed and placement leaves about 45% of the cells' area free, so a percent of the period is
# priced at ten percent of area (the tool's default is 1.2), and a repair that leaves the clock missed goes
# on to close the ends within reach
set_opt_config -area_per_period 10 -close_reachable 1
