FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)

# The tree builder spends skew on timing unless its own bound is given, so the clock tree stage gets it here.
# The top's tree is built to 40 ps, of which the builder keeps a reserve for routing (CTS-0911): a top built to
# 60 ps read 60.1 ps at its registers after routing. Registers behind clock gates still come up to about 74 ps
# after the gates' ungated neighbours (CTS-0927), so the top's core_clk registers read 65.5 ps at 40 ps too.
CTS_OPTIONS = -max_skew $(if $(filter dedup_top,$(LEVEL)),25,60)
export CTS_OPTIONS

# EQUIVALENCE
EQUIV_RUN = tclsh tools/equiv.tcl

# SIMULATION
BENCH_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dedup_tb -j $(THREADS)

XCHECK_RUN = poppy sim --top dedup_xcheck_tb --seed 1

# The kit's cell models carry zero-delay paths and checks only, so the scan shift runs without them.
SCAN_RUN = poppy sim --top dedup_scan_tb --seed 1 -nospecify --threads 1 --build-threads $(THREADS)

# SIGN-OFF
SIGNOFF_RUN = signoff run -j $(THREADS)
