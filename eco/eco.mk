# Release 1.1 engineering change: the patched copy of the RTL and testbench

ECO_DIR := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)

# The patches apply to a copy, never to the checkout, and the copy is made again only when
# the released files or the patches change in content.
$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$@,$(ECO_RELEASED) $(ECO_PATCHES),eco)

$(ECO_DIR)/source.done: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_DIR)/source.done
