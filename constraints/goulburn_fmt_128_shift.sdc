# Shift runs at the tester's 25 MHz in both grades.
source constraints/goulburn_fmt_shift.sdc
