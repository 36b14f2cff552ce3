set grade_clk_period 7.8125
source constraints/goulburn_fmt_func.sdc
