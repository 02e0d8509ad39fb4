# CLK PERIOD
# The period of clk in ps for the speed grade that is built or judged, set once for each grade: make takes it
# from the grade's design description, and each grade's sign-off configuration gives it to its modes. A
# session without it stops here rather than time one grade at the other's period.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "CLK_PERIOD_PS is not set to a number: the clk period of the grade in ps"
}
set clk_period $::env(CLK_PERIOD_PS)
