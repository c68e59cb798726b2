# REVISION 2 SOURCES
# Revision 2 is an ECO on release 1.1. The committed sources stay those of 1.1, and make applies the patches in
# eco/rev2 to a copy in the build folder. The copy's design.json names the copy's files.
REV2 ?= build/rev2
REV2_SRC := $(REV2)/src
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_BASE_FILES := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py)

$(REV2_SRC)/design.json: $(REV2_BASE_FILES) $(REV2_PATCHES)
	rm -rf $(REV2_SRC).new $(REV2_SRC)
	mkdir -p $(REV2_SRC).new
	cp -r rtl tb model design.json $(REV2_SRC).new/
	for patch in $(REV2_PATCHES); do \
	  patch -s -d $(REV2_SRC).new -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i -e 's#"rtl/#"$(REV2_SRC)/rtl/#' -e 's#"tb/#"$(REV2_SRC)/tb/#' -e 's#"model/#"$(REV2_SRC)/model/#' \
	  $(REV2_SRC).new/design.json
	mv $(REV2_SRC).new $(REV2_SRC)

.PHONY: rev2-sources
rev2-sources: $(REV2_SRC)/design.json
