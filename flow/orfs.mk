export PLATFORM = asap7
export CORNER = WC

# mapped for delay, with flops and clock buffers in the first Vt named
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

export SKIP_REPORT_METRICS = 1

# slang elaborates the constant functions of the ECC column tables in seconds, where the
# built-in frontend takes minutes
export SYNTH_HDL_FRONTEND = slang
