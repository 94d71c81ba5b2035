# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Every array that Yosys infers as a memory is a constant table (twiddle,
# plan and length ROMs) or a short register array; none has a write port
# that could be an SRAM, so all are mapped to logic. The largest is 74,752
# bits (the first synthesis), above the flow's 4,096-bit guard.
export SYNTH_MEMORY_MAX_BITS = 131072
