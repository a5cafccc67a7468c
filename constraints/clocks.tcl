# Clock periods of the speed grade (ps)
# Every SDC of both levels and the clock entries of design.json take their
# periods from here (scripts/clock_periods.py writes the JSON files).
set core_period 909
set axi_period [expr {2 * $core_period}]
set shift_period 10000
