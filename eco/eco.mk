# Release 1.1: the word refresh flag, as an ECO on the layout of release 1.0

# RTL and bench changes, applied to copies so that rtl/ and tb/ keep building 1.0
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(ECO_SRC)/.done: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv) tb/bch_decoder_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.done
