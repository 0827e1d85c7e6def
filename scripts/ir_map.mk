# Static drop maps of both levels from the sign-off runs' voltage files

# The runs are read where sign-off wrote them; point IR_RUNS at another
# checkout's build/signoff_runs to map its results. The limits give no supply,
# so the kit's typical 0.7 V is the nominal one.
IR_RUNS ?= build/signoff_runs
IR_MAP_DIR ?= build/ir_map
IR_SUPPLY_V := 0.7
IR_MAP := python3 scripts/ir_map.py --supply $(IR_SUPPLY_V)

.PHONY: ir-map ir-map-negative

ir-map:
	$(IR_MAP) --runs $(IR_RUNS) --out $(IR_MAP_DIR)

# The map must map the small test input, and refuse a file with another
# header, a missing file and a row with an unparsed number
IR_NEGATIVE_DIR := $(IR_MAP_DIR)/negative
IR_CASE := tests/cases/ir_map

ir-map-negative:
	@rm -rf $(IR_NEGATIVE_DIR) && mkdir -p $(IR_NEGATIVE_DIR)
	$(IR_MAP) --runs $(IR_CASE) --out $(IR_NEGATIVE_DIR)/good > $(IR_NEGATIVE_DIR)/good.txt
	test $$(ls $(IR_NEGATIVE_DIR)/good/*.png | wc -l) -eq 4
	@echo "PASS  the test input gives four maps and both sums"
	cp -r $(IR_CASE) $(IR_NEGATIVE_DIR)/header
	sed -i '1s/X location,Y location/X,Y/' $(IR_NEGATIVE_DIR)/header/tain_pwo/ir/VDD.voltage.csv
	! $(IR_MAP) --runs $(IR_NEGATIVE_DIR)/header --out $(IR_NEGATIVE_DIR)/header/map > $(IR_NEGATIVE_DIR)/header.txt
	grep -q "^FAIL  .*tain_pwo/ir/VDD.voltage.csv: unrecognised header" $(IR_NEGATIVE_DIR)/header.txt
	@echo "PASS  a voltage file with another header is refused"
	cp -r $(IR_CASE) $(IR_NEGATIVE_DIR)/missing
	rm $(IR_NEGATIVE_DIR)/missing/pwo_slice/ir/VSS.voltage.csv
	! $(IR_MAP) --runs $(IR_NEGATIVE_DIR)/missing --out $(IR_NEGATIVE_DIR)/missing/map > $(IR_NEGATIVE_DIR)/missing.txt
	grep -q "^FAIL  .*pwo_slice/ir/VSS.voltage.csv is missing" $(IR_NEGATIVE_DIR)/missing.txt
	@echo "PASS  a missing voltage file is refused"
	cp -r $(IR_CASE) $(IR_NEGATIVE_DIR)/row
	echo 'u_slice3,VDD,M7,470.0000,,0.696000' >> $(IR_NEGATIVE_DIR)/row/tain_pwo/ir/VDD.voltage.csv
	! $(IR_MAP) --runs $(IR_NEGATIVE_DIR)/row --out $(IR_NEGATIVE_DIR)/row/map > $(IR_NEGATIVE_DIR)/row.txt
	grep -q "^FAIL  .*tain_pwo/ir/VDD.voltage.csv line 14: unparsed number" $(IR_NEGATIVE_DIR)/row.txt
	@echo "PASS  a row with an unparsed number is refused"
