# release 1.2: the tag epoch change, applied to a copy of the release 1.1 RTL and testbench and made
# as an ECO on the release 1.1 routed layout

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(wildcard rtl/models/*.v))
ECO_TB = $(addprefix $(ECO_SRC)/,$(wildcard tb/*.sv) $(wildcard tb/models/*.v))

.PHONY: eco-sources

eco-sources: $(ECO_BUILD)/stamps/sources

# the copy is made again whenever rtl/, tb/ or a patch changes
$(ECO_BUILD)/stamps/sources: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard rtl/models/*.v) $(wildcard tb/*.sv) $(wildcard tb/models/*.v) eco/rtl.patch eco/tb.patch)
	@if [ ! -f $(ECO_SRC)/applied ] || [ $@ -nt $(ECO_SRC)/applied ]; then \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < eco/rtl.patch && \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < eco/tb.patch && \
		touch $(ECO_SRC)/applied && echo "eco: patches applied in $(ECO_SRC)"; fi
