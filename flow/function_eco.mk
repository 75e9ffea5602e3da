# Release 1.1: the functional ECO on the routed database of release 1.0 (specification, "Release 1.1:
# the install bit"). rtl/, tb/, constraints/ and the base flow stay as they are; the patches in eco/ are
# applied to a copy under build/, which signoff/ipe_eco.toml describes.

ECO_SRC   = $(PROJECT_DIR)/build/eco/src
ECO_WORK  = $(PROJECT_DIR)/build/eco
ECO_PATCHES = eco/rtl.patch eco/constraints.patch eco/tb.patch eco/tb_survivors.patch
# bench runs and bench files that the patched testbench adds
ECO_PLUSARGS = eco/plusargs
ECO_BENCH_FILES =

.PHONY: eco-src

# the patched copy: sources, bench, constraints and memory models, and a design description that names them
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(RTL_FILES) $(wildcard tb/*) $(SDC_FILES) design.json $(ECO_PATCHES) $(ECO_PLUSARGS) \
                        scripts/eco_source.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints sim $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_source.py --design design.json --prefix build/eco/src --plusargs $(ECO_PLUSARGS) \
	  $(if $(ECO_BENCH_FILES),--bench-files $(ECO_BENCH_FILES)) > $@.tmp && mv $@.tmp $@
