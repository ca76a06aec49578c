# Approved cell list and the checks that hold netlists and layouts to it

CELL_DIR ?= $(BUILD)/cells

.PHONY: cells check-cells slvt test-checks

cells: $(CELL_DIR)/approved.txt

$(CELL_DIR)/approved.txt $(CELL_DIR)/dont_use.txt &: scripts/cell_list.py
	test -n "$(FLOW_HOME)"
	python3 scripts/cell_list.py --out $(CELL_DIR) --jobs $(THREADS)

check-cells: $(CELL_DIR)/approved.txt
	test -n "$(NETLIST)"
	python3 scripts/check_cells.py $(NETLIST) --approved $(CELL_DIR)/approved.txt

slvt:
	test -n "$(NETLIST)"
	python3 scripts/slvt_share.py $(NETLIST)

test-checks:
	python3 tests/test_checks.py
