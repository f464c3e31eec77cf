# 1.25 GHz grade
# today's function, the base with the end-entry fix, at a core clock of 800 ps
GRADE_REVISION = eco3
GRADE_PERIOD_NS = 0.8
CORE_PERIOD = 800
CORE_SETUP_UNCERTAINTY = 24
CROSSING_BOUND = 800

# repairs
# repairs time the layout as sign-off does, without the router's margin factors, and keep a guard band for
# the difference between the two extractions (the flow reads about 6.5 ps below sign-off on the base)
REPAIR_AIM = 0
SETUP_MARGIN = 10

# synthesis
# at the default effort the estimate missed 800 ps by 20 ps on the engines' bin counters
SYNTH_EFFORT = high

# threads
# the grade is laid out at four threads, beside a sign-off in the release schedule, and a layout repeats
# exactly only at a fixed count
THREADS = 4

# hold
# the flow's hold repair reads both corners in one session and came out 1.6 ps above sign-off's reading of a
# scan input at SS, so the grade keeps 6 ps in hand after the clock tree and 3 ps after routing
HOLD_MARGIN = 6

# floorplan
# place_pins follows the netlist, so the grade takes every signal pin of the base's routed layout, whose place
# in the SoC it takes
PIN_SOURCE = build/dingle_ed/final.def
