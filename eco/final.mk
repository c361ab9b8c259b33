# FINAL REVISION SOURCES
# The final revision is the base's rtl/ and tb/ with the patches in eco/final/
# applied to a copy. eco/final/design.json names the copy under build/final/src,
# so signoff and the flow read it only when BUILD is the default.
FINAL_BUILD := $(BUILD)/final
FINAL_SRC := $(FINAL_BUILD)/src
FINAL_PATCHES := eco/final/rtl.patch $(wildcard eco/final/tb.patch)
FINAL_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(FINAL_PATCHES)

.PHONY: final-src final-edit final-rtl-patch final-tb-patch

final-src: $(FINAL_SRC)/applied

# The copy is redone when the digest of the base files and patches changes,
# and the stamp is only rewritten then, so its date follows the contents.
$(FINAL_BUILD)/src.stamp: $(FINAL_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FINAL_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "final-src: inputs changed"; fi

# An empty tb.patch stands for no bench change.
$(FINAL_SRC)/applied: $(FINAL_BUILD)/src.stamp
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb $(FINAL_SRC)/
	for patch in $(FINAL_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(FINAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	touch $@

# PATCH GENERATORS
# Edit the final RTL in $(FINAL_EDIT)/rtl and the final bench in
# $(FINAL_EDIT)/tb (each made once from the patched copy), then write the
# patch from the base folder to the edited one. Dates are left out of the
# file headers so that a patch changes only with the sources.
FINAL_EDIT ?= $(FINAL_BUILD)/edit

final-edit: final-src
	mkdir -p $(FINAL_EDIT)
	test -d $(FINAL_EDIT)/rtl || cp -r $(FINAL_SRC)/rtl $(FINAL_EDIT)/
	test -d $(FINAL_EDIT)/tb || cp -r $(FINAL_SRC)/tb $(FINAL_EDIT)/

final-rtl-patch:
	test -d $(FINAL_EDIT)/rtl
	rm -rf $(FINAL_BUILD)/diff
	mkdir -p $(FINAL_BUILD)/diff/a $(FINAL_BUILD)/diff/b
	cp -r rtl $(FINAL_BUILD)/diff/a/
	cp -r $(FINAL_EDIT)/rtl $(FINAL_BUILD)/diff/b/
	cd $(FINAL_BUILD)/diff && { diff -ruN a/rtl b/rtl > rtl.diff; [ $$? -le 1 ]; }
	sed -e 's/^\(---\|+++\) \(\S*\)\s.*/\1 \2/' $(FINAL_BUILD)/diff/rtl.diff > eco/final/rtl.patch

final-tb-patch:
	test -d $(FINAL_EDIT)/tb
	rm -rf $(FINAL_BUILD)/diff
	mkdir -p $(FINAL_BUILD)/diff/a $(FINAL_BUILD)/diff/b
	cp -r tb $(FINAL_BUILD)/diff/a/
	cp -r $(FINAL_EDIT)/tb $(FINAL_BUILD)/diff/b/
	cd $(FINAL_BUILD)/diff && { diff -ruN a/tb b/tb > tb.diff; [ $$? -le 1 ]; }
	sed -e 's/^\(---\|+++\) \(\S*\)\s.*/\1 \2/' $(FINAL_BUILD)/diff/tb.diff > eco/final/tb.patch

FORCE:
