# ASAP7 settings, 1.4976 GHz grade

# The grade is the ASAP7 block with a faster core clock, so it starts from that block's settings.
source [file join [file dirname [info script]] asap7.tcl]

# power grid
# The grade draws about 1.2 times the current of the 1.248 GHz block. M6 straps at half the pitch of M5 halve the
# M5 segments between M6 straps. Every second M6 strap lies where the 1.248 GHz grid
# has its own, so the chip's M7 straps land on both grades.
set straps {
  M5 {width 0.12 spacing 0.072 offset 0.3}
  M6 {width 0.288 spacing 0.096 offset 0.513 pitch 5.4}
}

# repair
# The clock tree and the routes took 20 to 27 ps of the placed slack at this period, so every setup repair aims
# 15 ps above zero, and the repairs after placement may also use SLVT cells where a path needs them.
set setup_margin 15
set fast_vt_repair 1

# hold
# The south sample inputs take their hold fix at the fast corner and pay for it at the slow one, at about 2.6 ps of
# setup for each ps of hold. Hold repair aims 1 ps above zero there, where the flow's hold slack came within 0.3 ps
# of sign-off's.
set hold_margin 1

# threshold swaps on the routed layout
# After routing, the south sample inputs came 1.2 ps short at the slow corner, behind RVT delay cells whose hold
# slack at the fast corner was 12 to 22 ps. The eco step steps cells on paths under 2 ps up a threshold, while hold at
# both corners stays at 1 ps or more. The flow's extracted setup slack came within 0.1 ps of sign-off's.
set eco_setup_aim 2

# routing
# Detailed routing starts only when no slack on global routes lies below -2% of the period.
set route_slack_floor -13
