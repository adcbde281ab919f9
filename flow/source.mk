# Release 1.2: the top is built from patched copies of the 1.0 sources. The 1.0 RTL and testbench
# stay as they are; the patches of 1.1 (the error log's first report) and of 1.2 (a port's lookups
# to one bank in consecutive cycles) are applied in that order to copies under $(SRC), whose design
# description names the copies. The bank's sources are not patched.
SRC = $(BUILD)/src
SOURCE_PATCHES = eco/rtl.patch eco/tb.patch eco/rtl_1_2.patch eco/tb_1_2.patch
SOURCE_FILES = $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv) $(wildcard model/*.sv) design.json

$(SRC)/stamp: $(SOURCE_PATCHES) $(SOURCE_FILES)
	rm -rf $(SRC)
	mkdir -p $(SRC)/rtl $(SRC)/tb/models $(SRC)/model
	cp rtl/*.sv $(SRC)/rtl
	cp tb/*.sv $(SRC)/tb
	cp tb/models/*.sv $(SRC)/tb/models
	cp model/*.sv $(SRC)/model
	for patch in $(SOURCE_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|tb\|model\)/#"$(SRC)/\1/#' design.json > $(SRC)/design.json
	touch $@

.PHONY: source
source: $(SRC)/stamp
