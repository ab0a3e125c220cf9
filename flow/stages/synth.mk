# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Keep module boundaries, so that cells carry their unit's name and the synchronizers keep theirs
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Leave adders to the Kogge-Stone carry map instead of ripple chains of FAx1 and HAxp5. On the
# first netlist this took the worst unplaced path from -1.61 ns to -0.44 ns for 9% more cells.
export ADDER_MAP_FILE =

# Build multipliers as Booth-encoded partial products in a carry-save tree. Without it the lanes'
# multipliers add their partial products in series, and the worst unplaced path at SS was -214 ps
# (TNS -31.8 ns); with it -65 ps (TNS -0.86 ns), for 1% fewer cells.
export SYNTH_ARGS = -noabc -booth

# Map synthesis to LVT alone. With SLVT offered at equal area, ABC takes it nearly everywhere,
# so SLVT comes in only through timing repair, where a path needs it.
ifeq ($(SYNTH_LVT_ONLY),1)
export ASAP7_USE_VT = LVT
endif
