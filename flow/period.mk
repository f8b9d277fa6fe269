# CORE CLOCK
# Main builds the 1.05 GHz mission grade, the period of the limit files.
# BRC_CLK_PERIOD_PS=832 on make's command line gives the 1.2 GHz grade. The
# SDCs, the stage stamps and the sign-off variants all take the period from
# here.
BRC_CLK_PERIOD_PS ?= 952
export BRC_CLK_PERIOD_PS
