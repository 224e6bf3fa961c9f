# RELEASE 1.1
# The 1.0 RTL and scripts stay as they are, so that make still rebuilds the 1.0
# database. Release 1.1 patches a copy of the RTL in the build folder and applies
# the change to the routed 1.0 lane by a scripted ECO stage.
# The patch and the folders of each release are named in release.mk.

# PATCHED RTL
build/eco/rtl.inputs: FORCE $(wildcard rtl/*.sv) $(ECO_PATCH)
	$(stamp)

$(ECO_RTL_DIR)/.patched: build/eco/rtl.inputs
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	cd build/eco && patch -p1 --no-backup-if-mismatch --quiet < $(abspath $(ECO_PATCH))
	touch $@

$(ECO_RTL): $(ECO_RTL_DIR)/.patched ;

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/.patched
