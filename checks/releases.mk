# released sources, rebuilt from rtl/ by taking patches back out: release 1.6 is rtl/ without the repairs of its
# ring registers and resets, and release 1.5 is release 1.6 without the close command. each copy is checked against
# checksums written from its release's commit in this repository's history. the codec's layout of release 1.5 is the
# base of its metal-only ECO.
RTL_1_6_DIR := $(BUILD)/rtl_1_6
RTL_1_6_PATCH := tests/repairs/rtl.patch
RTL_1_6_SUMS := tests/repairs/release_1_6.sha256
RTL_1_6_COMMIT := 252f968
# a list of sources maps onto a release's copy, less the files that came after it
release_files = $(shell sed -n 's|^[0-9a-f]*  \(rtl/.*\)$$|\1|p' $(1))
release_sources = $(patsubst rtl/%,$(2)/rtl/%,$(filter $(call release_files,$(3)) $(filter-out rtl/%,$(1)),$(1)))
rtl_1_6 = $(call release_sources,$(1),$(RTL_1_6_DIR),$(RTL_1_6_SUMS))

RTL_1_5_DIR := $(BUILD)/rtl_1_5
RTL_1_5_PATCH := eco/slot_close/rtl.patch
RTL_1_5_SUMS := eco/slot_close/release_1_5.sha256
RTL_1_5_COMMIT := 7287b97
rtl_1_5 = $(call release_sources,$(1),$(RTL_1_5_DIR),$(RTL_1_5_SUMS))

# $(call release_check,FOLDER,SUMS): every file of the copy has its release's checksum, and no file is extra
release_check = cd $(1) && sha256sum --strict --quiet -c $(abspath $(2)) && \
  test "$$(ls rtl | wc -l)" = "$$(grep -c '  rtl/' $(abspath $(2)))"

# the repairs' patch is empty while rtl/ is release 1.6's
$(RTL_1_6_DIR)/.reversed: $(wildcard rtl/*.sv) $(RTL_1_6_PATCH) $(RTL_1_6_SUMS)
	rm -rf $(RTL_1_6_DIR) && mkdir -p $(RTL_1_6_DIR)
	cp -r rtl $(RTL_1_6_DIR)/
	if [ -s $(RTL_1_6_PATCH) ]; then \
	  patch -R -p1 -d $(RTL_1_6_DIR) --no-backup-if-mismatch --quiet < $(RTL_1_6_PATCH); fi
	$(call release_check,$(RTL_1_6_DIR),$(RTL_1_6_SUMS))
	touch $@

$(RTL_1_5_DIR)/.reversed: $(RTL_1_6_DIR)/.reversed $(RTL_1_5_PATCH) $(RTL_1_5_SUMS)
	rm -rf $(RTL_1_5_DIR) && mkdir -p $(RTL_1_5_DIR)
	cp -r $(RTL_1_6_DIR)/rtl $(RTL_1_5_DIR)/
	patch -R -p1 -d $(RTL_1_5_DIR) --no-backup-if-mismatch --quiet < $(RTL_1_5_PATCH)
	$(call release_check,$(RTL_1_5_DIR),$(RTL_1_5_SUMS))
	touch $@

rtl-1.6: $(RTL_1_6_DIR)/.reversed
rtl-1.5: $(RTL_1_5_DIR)/.reversed

# $(call release_sums,COMMIT,RELEASE,TARGET): the checksums of rtl/ at a release's commit
define release_sums
{ echo "# release $(2)'s rtl/ at $(1), written by make $(3)"; \
  for file in $$(git ls-tree --name-only $(1) rtl/); do \
    echo "$$(git show $(1):$$file | sha256sum | cut -d ' ' -f 1)  $$file"; done; }
endef

release-1-6-sums:
	$(call release_sums,$(RTL_1_6_COMMIT),1.6,release-1-6-sums) > $(RTL_1_6_SUMS)

release-1-5-sums:
	$(call release_sums,$(RTL_1_5_COMMIT),1.5,release-1-5-sums) > $(RTL_1_5_SUMS)

# the repairs as rtl/ holds them against release 1.6, new files included
release-1-6-patch:
	{ git diff --no-color --no-ext-diff $(RTL_1_6_COMMIT) -- rtl/; \
	  for file in $$(git ls-files --others --exclude-standard rtl/); do \
	    git diff --no-color --no-ext-diff --no-index /dev/null $$file; done; true; } > $(RTL_1_6_PATCH)

.PHONY: rtl-1.6 rtl-1.5 release-1-6-sums release-1-5-sums release-1-6-patch
