# repair may spend area for speed, since the cores start at 63%
set_opt_config -area_per_period 30
