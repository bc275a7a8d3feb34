# Multiboot flash image of one variant with the golden image, and its layout check

FLASH_MBIT       := 128
FLASH_TOP        := 0xFFFF00
GOLDEN_ADDR      := 0x800000
JUMP_HELPER_ADDR := 0xC00000
FLASH_OUT        := $(OUT)/flash
FLASH_IMAGE      := $(FLASH_OUT)/gisors_$(VARIANT)_flash.bin
FLASH_PROBE      := $(BUILD)/flash-probe

.PHONY: flash flash-only flash-check-test

# The installed ecpmulti stops with map::at whenever --golden comes without an
# --address list, so the two images are placed by a plain two-input run. A
# second run with --golden supplies the jump table, and it needs a third image
# (the golden one again, at 0xC00000) to satisfy the address count. Only its
# last 58 bytes, from 0xFFFF00, are kept.
define assemble_flash
	ecpmulti --flashsize $(FLASH_MBIT) --input $(1) --input $(2) --address $(GOLDEN_ADDR) --output $(3).images
	ecpmulti --flashsize $(FLASH_MBIT) --input $(2) --golden $(2) --goldenaddr $(GOLDEN_ADDR) \
	  --input $(2) --address $(JUMP_HELPER_ADDR) --output $(3).jump
	size=$$(stat -c %s $(3).images); \
	{ cat $(3).images; head -c $$(( $(FLASH_TOP) - size )) /dev/zero | tr '\0' '\377'; \
	  tail -c +$$(( $(FLASH_TOP) + 1 )) $(3).jump; } > $(3).tmp
	rm -f $(3).images $(3).jump
	$(PYTHON) tools/check_flash_image.py $(3).tmp > $(3).check.txt; status=$$?; cat $(3).check.txt; \
	if [ $$status -eq 0 ]; then mv $(3).tmp $(3); else rm -f $(3).tmp; exit 1; fi
endef

$(FLASH_IMAGE): $(PNR_OUT)/gisors.bit $(GOLDEN_BIT) tools/check_flash_image.py
	@mkdir -p $(FLASH_OUT)
	$(call assemble_flash,$(PNR_OUT)/gisors.bit,$(GOLDEN_BIT),$@)

flash:
	$(MAKE) bit
	$(MAKE) golden
	$(MAKE) $(FLASH_IMAGE)

# From bitstreams already built, without rerunning their stages
flash-only:
	$(MAKE) -o $(PNR_OUT)/gisors.bit -o $(GOLDEN_BIT) $(FLASH_IMAGE) VARIANT=$(VARIANT)

# Layout check on a probe image and on each bad image made from it
$(FLASH_PROBE)/probe.bit: tests/cases/flash/probe.v tests/cases/flash/probe.lpf
	@mkdir -p $(FLASH_PROBE)
	TMPDIR=/tmp yosys -q -l $(FLASH_PROBE)/synth.log -p "read_verilog $<; synth_ecp5 -top probe -json $(FLASH_PROBE)/probe.json"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(FLASH_PROBE)/probe.json --lpf tests/cases/flash/probe.lpf \
	  --textcfg $(FLASH_PROBE)/probe.config --log $(FLASH_PROBE)/pnr.log -q
	ecppack --compress $(FLASH_PROBE)/probe.config $@

$(FLASH_PROBE)/probe_flash.bin: $(FLASH_PROBE)/probe.bit tools/check_flash_image.py
	$(call assemble_flash,$<,$<,$@)

flash-check-test: $(FLASH_PROBE)/probe_flash.bin
	$(PYTHON) tests/cases/flash/run.py --good $< --work $(FLASH_PROBE)/cases
