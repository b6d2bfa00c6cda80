# ============================================================================
# release.mk
# Released final layouts against their recorded SHA-256 sums
# ============================================================================

# Releases 1.0 to 1.4 must rebuild byte for byte: the fast grade's and the
# derivative's settings live in their own files, and a change to a shared
# stage that moved any of these layouts would show here. A copy of release
# 1.0's DEF with one added byte must fail the same comparison.
RELEASED_SUMS := signoff/released.sha256
RELEASED_BAD  := $(BUILD)/check/released_bad

.PHONY: check-released
check-released:
	sha256sum --check --strict $(RELEASED_SUMS)
	@rm -rf $(RELEASED_BAD) && mkdir -p $(RELEASED_BAD)
	@cp build/pnr/$(TOP).final.def $(RELEASED_BAD)/$(TOP).final.def
	@echo >> $(RELEASED_BAD)/$(TOP).final.def
	@head -n 1 $(RELEASED_SUMS) | sed 's# build/pnr/# $(RELEASED_BAD)/#' > $(RELEASED_BAD)/sums
	@if sha256sum --check --status $(RELEASED_BAD)/sums; then \
	     echo "check-released passed a changed layout"; exit 1; \
	 fi
	@echo "check-released: a changed copy of release 1.0's layout fails"

# ----------------------------------------------------------------------------
# Abstract pins of another grade
# ----------------------------------------------------------------------------

# A grade's abstract must have release 1.0's pins, shapes and layers, so
# that the tile takes either grade in the same site. The base grade's views
# of the same revision must be built first (make signoff does). A copy with
# each pin's first shape moved must fail.
BASE_ABSTRACT := $(if $(filter 4,$(REVISION)),build/rev4/base,build)/views/$(TOP).lef
PINS_BAD      := $(BUILD)/check/moved_pins.lef

.PHONY: check-abstract-pins
check-abstract-pins:
	@test -f $(BASE_ABSTRACT) || { echo "check-abstract-pins: FAIL, the base grade's views are missing ($(BASE_ABSTRACT)); make views builds them"; exit 1; }
	@test -f $(BUILD)/views/$(TOP).lef || { echo "check-abstract-pins: FAIL, this grade's views are missing ($(BUILD)/views/$(TOP).lef)"; exit 1; }
	python3 flow/lef_pins.py $(BASE_ABSTRACT) $(BUILD)/views/$(TOP).lef
	@mkdir -p $(dir $(PINS_BAD))
	python3 tests/cases/moved_pin_lef.py $(BUILD)/views/$(TOP).lef $(PINS_BAD)
	@if python3 flow/lef_pins.py $(BASE_ABSTRACT) $(PINS_BAD); then \
	     echo "check-abstract-pins passed moved pins"; exit 1; \
	 fi

# ----------------------------------------------------------------------------
# Abstract pins of the 32 KB site
# ----------------------------------------------------------------------------

# Every configuration of the 32 KB site must have release 1.0's signal pins
# in its abstract: the same names, each with release 1.0's one shape on its
# layer, as the pin table holds them. A copy with each pin's first shape
# moved must fail.
SITE_PIN_TABLE := fast/pins.tcl
SITE_PINS_BAD  := $(BUILD)/check/site_pins_moved.lef

.PHONY: check-site-pins
check-site-pins:
	python3 flow/site_pins.py $(SITE_PIN_TABLE) $(BUILD)/views/$(TOP).lef
	@mkdir -p $(dir $(SITE_PINS_BAD))
	python3 tests/cases/moved_pin_lef.py $(BUILD)/views/$(TOP).lef $(SITE_PINS_BAD)
	@if python3 flow/site_pins.py $(SITE_PIN_TABLE) $(SITE_PINS_BAD) > $(SITE_PINS_BAD).log; then \
	     echo "check-site-pins passed moved pins"; exit 1; \
	 fi
	@tail -n 1 $(SITE_PINS_BAD).log

# ----------------------------------------------------------------------------
# Pin table of another grade
# ----------------------------------------------------------------------------

# Release 1.0's pin positions for a grade that must take the same site,
# written from the base grade's floorplan and committed
.PHONY: pin-table
pin-table:
	python3 flow/pin_table.py build/pnr/1_floorplan.def fast/pins.tcl
