# ring node alone around a main reset, on the RTL folder given by RING_RESET_RTL
RING_RESET_RTL ?= rtl
RING_RESET_DIR = build/ring_reset_sim/$(subst /,-,$(patsubst /%,%,$(patsubst %/,%,$(RING_RESET_RTL))))
RING_RESET_SOURCES = $(addprefix $(RING_RESET_RTL)/,hb_pkg.sv sync_2ff.sv reset_sync.sv ring_node.sv) tb/ring_node_reset_tb.sv
RING_RESET_PROGRAM = $(RING_RESET_DIR)/obj/ring_node_reset_tb

# the bench's own flags with this bench as the top
RING_RESET_THREADS ?= 3
RING_RESET_FLAGS = $(filter-out --top-module hit_buffer_tb -j $(SIM_THREADS),$(SIM_FLAGS)) \
  --top-module ring_node_reset_tb -j $(RING_RESET_THREADS)

.PHONY: sim-ring-reset

$(RING_RESET_PROGRAM): $(RING_RESET_SOURCES) mk/ring_reset_sim.mk
	@mkdir -p $(RING_RESET_DIR)
	verilator $(RING_RESET_FLAGS) --Mdir $(RING_RESET_DIR)/obj -o ring_node_reset_tb $(RING_RESET_SOURCES) \
	  > $(RING_RESET_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(RING_RESET_DIR)/build.log; exit 1; }

# passes when the last line is BENCH PASS and no error was printed
sim-ring-reset: $(RING_RESET_PROGRAM)
	@$(RING_RESET_PROGRAM) +verilator+seed+1 > $(RING_RESET_DIR)/run.log 2>&1; \
	grep -E '^(setting|FIGURE|claim|ERROR)' $(RING_RESET_DIR)/run.log; \
	last=$$(grep -v -E '^(FIGURE |- )' $(RING_RESET_DIR)/run.log | grep -v '^ *$$' | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E '%Error|%Fatal|BENCH FAIL' $(RING_RESET_DIR)/run.log; \
	then echo "pass ring node reset bench on $(RING_RESET_RTL)"; \
	else echo "FAIL ring node reset bench on $(RING_RESET_RTL), see $(RING_RESET_DIR)/run.log"; exit 1; fi
