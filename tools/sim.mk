# Simulator commands of the project's own checks

# Run in four states on at most the tool thread count
SIM_THREAD_OPTIONS = --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)

# Netlists: no cell delays or timing checks, testbench top tb, sources from a file list
GATE_SIM_CMD = $(SIM_CMD) $(SIM_THREAD_OPTIONS) -nospecify --top tb -f

# Testbench on the RTL, sources from a file list
BENCH_SIM_CMD = $(SIM_CMD) $(SIM_THREAD_OPTIONS) --top tb_davangere_map -f

# Load-rate monitor around the testbench, sources from a file list
LOAD_RATE_SIM_CMD = $(SIM_CMD) $(SIM_THREAD_OPTIONS) --top tb_load_rates -f

# Clock gate checkers around the testbench, sources from a file list
GATING_SIM_CMD = $(SIM_CMD) $(SIM_THREAD_OPTIONS) --top tb_gating -f
