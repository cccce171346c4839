# Team tools for the top level: the command lines that flow/top.mk calls

TOP_TOOL_THREADS := 4

# Synthesis: $(TOP_SYNTHESIZE) OUT_DIR SDC SHARD_LIB RTL... > LOG
TOP_SYNTHESIZE := gatesyn tools/synth_top.tcl

# Place and route: $(TOP_ROUTER) SCRIPT > LOG
TOP_ROUTER := laypnr -threads $(TOP_TOOL_THREADS) -no_splash -exit

# Router settings that the stages source through ROUTER_SETUP
TOP_ROUTER_SETUP := tools/top_router.tcl

# Messages that stop a stage
# A constraint that names nothing is only a warning in both tools, so the
# logs are searched for it.
TOP_SYNTH_LOG_FAULTS := SDC-002.*(nothing is named|names nothing)
TOP_ROUTER_LOG_FAULTS := STA-036[0-9]|STA-0471|ERROR
