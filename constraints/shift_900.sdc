# Naiad-RX scan shift mode, 900 MHz grade

# Release 1.2's shift mode with the crossing bound of the grade: each transfer between clk and pclk is bounded by one
# functional core period, 1.111 ns, as in the grade's functional mode. Clocks, case analysis, port budgets and every
# other constraint are those of constraints/shift.sdc, which this file sources. The layout's shift session, which
# repairs hold alone and leaves every crossing without a hold check, reads constraints/shift.sdc
set crossing_bound 1111
source [file join [file dirname [info script]] shift.sdc]
