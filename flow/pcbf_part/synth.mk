# Synthesis of pcbf_part

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT)/rtl/pcbf_pkg.sv \
                       $(sort $(wildcard $(PROJECT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT)/rtl/part/*.sv))
export SDC_FILE = $(PROJECT)/constraints/pcbf_part.func.sdc

# The flow's constraints leave scan_en free, so that repair also sees the shift paths' hold
export SCAN_ENABLE_FREE = 1

# Fast adders instead of the platform's full-adder cells
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Every module kept, so that equal registers in different instances are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC maps for 700 ps, leaving room for the derates, scan flops and wires it does not see
export ABC_CLOCK_PERIOD_IN_PS = 700
