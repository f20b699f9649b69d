# B0 ECO SIZE
# The cells that the ECO added, removed, resized and moved, from the routed
# A0 and B0 layouts of each level, against 3% of A0's standard cells.
.PHONY: check-eco-size test-eco-size
check-eco-size:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/eco_size.py --name $$level --start $(BUILD_DIR)/$$level/layout/final.def \
	    --final $(BUILD_DIR)/$$level/layout_b0/final.def || failed=1; \
	done; \
	exit $$failed

# The slice's B0 layout with every placed cell one site further east must fail.
ECO_SIZE_BAD = $(BUILD_DIR)/eco_size_bad/final.def
test-eco-size:
	@mkdir -p $(dir $(ECO_SIZE_BAD))
	@perl -pe 's/(\+ PLACED \( )(\d+)/$$1 . ($$2 + 54)/e' $(BUILD_DIR)/tsf_slice/layout_b0/final.def > $(ECO_SIZE_BAD)
	@if $(PYTHON_EXE) scripts/eco_size.py --name tsf_slice --start $(BUILD_DIR)/tsf_slice/layout/final.def \
	    --final $(ECO_SIZE_BAD) > $(ECO_SIZE_BAD).log; then \
	  echo "the check passed a layout with every cell moved"; exit 1; \
	fi
	@grep "^FAIL tsf_slice eco_size:" $(ECO_SIZE_BAD).log

# B0 CLOCK WIRES
# Every clock net of B0 must keep A0's wires and routing rule, at each level,
# from the finished DEFs.
.PHONY: check-clock-wires test-clock-wires
check-clock-wires:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(PYTHON_EXE) scripts/clock_wires.py --name $$level --start $(BUILD_DIR)/$$level/layout/final.def \
	    --final $(BUILD_DIR)/$$level/layout_b0/final.def || failed=1; \
	done; \
	exit $$failed

# The slice's B0 layout with one clock segment moved one track must fail.
CLOCK_WIRES_BAD = $(BUILD_DIR)/clock_wires_bad/final.def
test-clock-wires:
	@mkdir -p $(dir $(CLOCK_WIRES_BAD))
	@awk '/^NETS /{nets = 1} nets && /USE CLOCK/{clock = 1} clock && !done && /\+ ROUTED M[0-9]+ \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ \
	  {sub(/\+ ROUTED M[0-9]+ \( [0-9]+/, "&0"); done = 1} {print}' $(BUILD_DIR)/tsf_slice/layout_b0/final.def > $(CLOCK_WIRES_BAD)
	@cmp -s $(BUILD_DIR)/tsf_slice/layout_b0/final.def $(CLOCK_WIRES_BAD) && { echo "no clock segment to move"; exit 1; } || true
	@if $(PYTHON_EXE) scripts/clock_wires.py --name tsf_slice --start $(BUILD_DIR)/tsf_slice/layout/final.def \
	    --final $(CLOCK_WIRES_BAD) > $(CLOCK_WIRES_BAD).log; then \
	  echo "the check passed a layout with a clock segment moved"; exit 1; \
	fi
	@grep "^FAIL tsf_slice clock_wires:" $(CLOCK_WIRES_BAD).log
