# ============================================================================
# pictures.mk : unit picture of the engine, final slice picture
# ============================================================================

PICTURES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: engine-units-picture engine-grid-picture slice-picture

# ============================================================================
# Engine top units
# ============================================================================
UNITS_ODB ?= $(PICTURES_ROOT)/build/pct_engine/results/asap7/pct_engine/base/6_final.odb
UNITS_PNG ?= $(PICTURES_ROOT)/build/pct_engine/pct_engine_units.png

# The drawing script runs in the Python of openroad, which loads both the
# database and the KLayout modules.
engine-units-picture:
	@test -s $(UNITS_ODB) || { echo "engine-units-picture: $(UNITS_ODB) is missing"; exit 1; }
	mkdir -p $(dir $(UNITS_PNG))
	rm -f $(UNITS_PNG)
	QT_QPA_PLATFORM=offscreen UNITS_ODB=$(UNITS_ODB) UNITS_PNG=$(UNITS_PNG) \
	    openroad -python -exit $(PICTURES_ROOT)/scripts/unit_picture.py
	@test -s $(UNITS_PNG) || { echo "engine-units-picture: $(UNITS_PNG) was not written"; exit 1; }

# ============================================================================
# Engine grid over u_slice7's centre column (x = 496.242 um)
# ============================================================================
GRID_PICTURE_ODB  ?= $(UNITS_ODB)
GRID_PICTURE_PNG  ?= $(PICTURES_ROOT)/build/pct_engine/pct_engine_grid.png
GRID_PICTURE_AREA ?= 490.0 40.0 502.5 52.0

engine-grid-picture:
	@test -s $(GRID_PICTURE_ODB) || { echo "engine-grid-picture: $(GRID_PICTURE_ODB) is missing"; exit 1; }
	mkdir -p $(dir $(GRID_PICTURE_PNG))
	rm -f $(GRID_PICTURE_PNG)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(GRID_PICTURE_ODB) PICTURE_PNG=$(GRID_PICTURE_PNG) \
	    PICTURE_AREA="$(GRID_PICTURE_AREA)" openroad -exit -no_init $(PICTURES_ROOT)/flow/pct_engine/grid_picture.tcl
	@test -s $(GRID_PICTURE_PNG) || { echo "engine-grid-picture: $(GRID_PICTURE_PNG) was not written"; exit 1; }

# ============================================================================
# Final slice
# ============================================================================
SLICE_PICTURE_ODB ?= $(PICTURES_ROOT)/build/pct_slice/results/asap7/pct_slice/base/6_final.odb
SLICE_PICTURE_PNG ?= $(PICTURES_ROOT)/build/pct_slice/pct_slice_final.png

# The engine picture script takes any database, so it draws the slice too.
# It runs outside the flow make to keep its log out of the slice work area.
slice-picture:
	@test -s $(SLICE_PICTURE_ODB) || { echo "slice-picture: $(SLICE_PICTURE_ODB) is missing"; exit 1; }
	mkdir -p $(dir $(SLICE_PICTURE_PNG))
	rm -f $(SLICE_PICTURE_PNG)
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTING=1 \
	    PICTURE_ODB=$(SLICE_PICTURE_ODB) PICTURE_PNG=$(SLICE_PICTURE_PNG) \
	    openroad -exit -no_init $(PICTURES_ROOT)/flow/pct_engine/picture.tcl
	@test -s $(SLICE_PICTURE_PNG) || { echo "slice-picture: $(SLICE_PICTURE_PNG) was not written"; exit 1; }
