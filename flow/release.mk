# Every release result from committed files: both variants on all four seeds, the golden image, both flash images

RELEASE_OUT := $(BUILD)/release

.PHONY: release release-full-count release-full-sum

# Every flash image carries the golden image, so a clean checkout builds it
# again and the release fails unless it is byte-identical to this one, placed
# on the committed shell lock.
GOLDEN_SHA256 ?= d55ce50319727a6ad7b2878672a7e1c180b3733c06059ee7ee907fe033163b5d

# The two variants run side by side, each in its own folder, and the stages
# they share are built under a lock (see the stamp rule in the Makefile). Each
# variant's result is kept, so one variant missing timing still leaves the
# other's figures, and the target fails at the end.
release:
	@mkdir -p $(RELEASE_OUT)
	@echo "start $$(date -u +%FT%TZ) $$(git rev-parse HEAD 2>/dev/null)" > $(RELEASE_OUT)/times.txt
	status=0; \
	$(MAKE) -j2 release-full-count release-full-sum || status=1; \
	echo "full $$(date -u +%FT%TZ)" >> $(RELEASE_OUT)/times.txt; \
	$(MAKE) flash VARIANT=count || status=1; \
	$(MAKE) flash VARIANT=sum || status=1; \
	echo "flash $$(date -u +%FT%TZ)" >> $(RELEASE_OUT)/times.txt; \
	sha256sum $(BUILD)/count/seed$(SEED)/gisors.bit $(BUILD)/sum/seed$(SEED)/gisors.bit $(GOLDEN_BIT) \
	  $(BUILD)/count/flash/gisors_count_flash.bin $(BUILD)/sum/flash/gisors_sum_flash.bin \
	  > $(RELEASE_OUT)/SHA256SUMS || status=1; \
	cat $(RELEASE_OUT)/SHA256SUMS; \
	echo "$(GOLDEN_SHA256)  $(GOLDEN_BIT)" | sha256sum --check --strict || { echo "golden image differs from GOLDEN_SHA256"; status=1; }; \
	exit $$status

release-full-count release-full-sum: release-full-%:
	$(MAKE) full VARIANT=$* > $(RELEASE_OUT)/full-$*.log 2>&1; status=$$?; \
	echo "full-$* rc=$$status $$(date -u +%FT%TZ)" >> $(RELEASE_OUT)/times.txt; \
	tail -n 30 $(RELEASE_OUT)/full-$*.log; exit $$status
