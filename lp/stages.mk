# Release 1.2's sources, stage scripts and settings, read after the rules (see
# lp/lp.mk).

.PHONY: lp-src

# The copy is remade on every call from release 1.1's patched copy, and a file
# is replaced only where its content changed, as for release 1.1.
lp-src: eco-src
	rm -rf $(LP_SRC).new
	mkdir -p $(LP_SRC).new
	cp -r $(ECO_SRC)/. $(LP_SRC).new/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC).new < $$patch || exit 1; done
	mkdir -p $(LP_SRC)
	cd $(LP_SRC).new && find . -type f | while read file; do \
		cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file) && cp $$file ../src/$$file; }; done
	cd $(LP_SRC) && find . -type f | while read file; do test -e ../src.new/$$file || rm $$file; done
	rm -rf $(LP_SRC).new

LP_FILES := $(RTL_FILES) $(BENCH_TB)

$(LP_FILES): lp-src
	@test -f $@

# equivalence against release 1.2's own sources
$(eval release_prove_equal = $(value prove_equal))
prove_equal = $(call release_prove_equal,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) --design $(LP_DESIGN)
