# clock tree figures of the final database, one OpenROAD session a corner on sign-off's extraction
CLOCK_SIGNOFF ?= build/signoff/dethead
CLOCK_SDC ?= $(FINAL_ODB:.odb=.sdc)
CLOCK_CORNERS = SS TT FF
CLOCK_FOLDER = $(OWN)/clock_tree
CLOCK_RUN = CLOCK_ODB=$(FINAL_ODB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	$(OWN_OPENROAD) scripts/clock_tree.tcl

.PHONY: clock-tree clock-tree-fault picture-final

OWN_CHECKS += clock-tree

clock-tree:
	mkdir -p $(CLOCK_FOLDER)
	rm -f $(OWN)/clock_tree.txt $(CLOCK_FOLDER)/*.tsv
	-for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) CLOCK_FIGURES=$(CLOCK_FOLDER)/$$corner.tsv $(CLOCK_RUN) \
	    > $(CLOCK_FOLDER)/$$corner.log 2>&1; \
	done
	python3 scripts/clock_tree.py $(CLOCK_CORNERS:%=$(CLOCK_FOLDER)/%.tsv) --figures $(OWN)/clock_tree.txt

# an SRAM and a register clock pin opened at SS, and FF without its extraction
CLOCK_OPEN = u_weight_store.bank[2].u_sram.u_macro/clk u_cfg_reset_sync.u_second/CLK
clock-tree-fault:
	mkdir -p $(CLOCK_FOLDER)_fault
	rm -f $(OWN)/clock_tree_fault.txt $(CLOCK_FOLDER)_fault/*.tsv
	-CLOCK_CORNER=SS CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) CLOCK_OPEN="$(CLOCK_OPEN)" CLOCK_FIGURES=$(CLOCK_FOLDER)_fault/SS.tsv \
	  $(CLOCK_RUN) > $(CLOCK_FOLDER)_fault/SS.log 2>&1
	-CLOCK_CORNER=FF CLOCK_SIGNOFF=$(CLOCK_FOLDER)_fault/no_signoff CLOCK_FIGURES=$(CLOCK_FOLDER)_fault/FF.tsv \
	  $(CLOCK_RUN) > $(CLOCK_FOLDER)_fault/FF.log 2>&1
	-python3 scripts/clock_tree.py $(CLOCK_FOLDER)_fault/SS.tsv $(CLOCK_FOLDER)_fault/FF.tsv \
	  --figures $(OWN)/clock_tree_fault.txt
	grep -q "^failure SS: sram clock pin u_weight_store.bank\[2\].u_sram.u_macro/clk not reached" $(OWN)/clock_tree_fault.txt
	grep -q "^failure SS: register clock pin u_cfg_reset_sync.u_second/CLK not reached" $(OWN)/clock_tree_fault.txt
	grep -q "^failure SS: 12 SRAM clock pins reached of 13 macros" $(OWN)/clock_tree_fault.txt
	grep -q "^failure FF: no parasitics, .*/FF.spef is missing" $(OWN)/clock_tree_fault.txt
	test "$$(grep -c '^failure' $(OWN)/clock_tree_fault.txt)" -eq 4
	grep -q "^clock_tree FAIL 4 failures" $(OWN)/clock_tree_fault.txt

# the final database without wires: macros, keep-out and the logic cells' density in tiles of ten rows,
# fill, decap and well-tap cells left out
picture-final:
	mkdir -p build
	LAYOUT_ODB=$(FINAL_ODB) LAYOUT_BOXES=build/layout_final_boxes.txt openroad -exit -no_splash scripts/layout_boxes.tcl
	python3 scripts/layout_picture.py build/layout_final_boxes.txt runs/layout_final.png --tile 2.7 --count cell --legend
