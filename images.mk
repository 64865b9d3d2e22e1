# Marked layout pictures

# Stage whose layout the pictures show
IMAGE_TILE_STAGE ?= eco
IMAGE_TOP_STAGE ?= eco

# Spare cells by instance name, and their tie cells by cell name
IMAGE_SPARES ?= spare_*
IMAGE_SPARE_TIES ?= TIELO*

# A whole tile is drawn like the tile's own pictures. The crops are drawn
# fine enough for the cells to be filled, and the control region at one
# site a pixel from a row's start, which keeps the PNG small. The whole top
# names its spare sets, whose rows are thinner than a pixel there.
IMAGE_TILE_RESOLUTION ?= $(LT_IMAGE_RESOLUTION)
IMAGE_EDGE_RESOLUTION ?= 0.01
IMAGE_CONTROL_RESOLUTION ?= 0.054
IMAGE_TOP_WIDTH ?= 3000

# Crops in microns: a strip of the tile's right edge where M4 and M6 pins
# meet, and the top's control region with the edge of the last tile
IMAGE_TILE_EDGE ?= 35 96 44 108
IMAGE_TOP_CONTROL ?= 713.88 -1.08 748.224 142.02

# Highlights need the layout viewer's window, which runs off screen here
OPENROAD_PICTURE := $(OPENROAD_IMAGE) -gui

IMAGE_TILE_DEF := $(LT_BUILD)/$(IMAGE_TILE_STAGE)/lane_tile.def
IMAGE_TILE_DIR := $(LT_BUILD)/$(IMAGE_TILE_STAGE)
IMAGE_TOP_DEF := $(LG_BUILD)/$(IMAGE_TOP_STAGE)/lamego_trig.def
IMAGE_TOP_DIR := $(LG_BUILD)/$(IMAGE_TOP_STAGE)
IMAGE_SPARE_ENV := SPARE_PATTERN='$(IMAGE_SPARES)' SPARE_TIE_CELL='$(IMAGE_SPARE_TIES)'
IMAGE_SCRIPTS := scripts/image_view.tcl

.PHONY: images lane_tile-edge-image lane_tile-spare-image lamego_trig-spare-image
images: lane_tile-edge-image lane_tile-spare-image lamego_trig-spare-image
lane_tile-edge-image: $(IMAGE_TILE_DIR)/lane_tile_edge.png
lane_tile-spare-image: $(IMAGE_TILE_DIR)/lane_tile_spares.png
lamego_trig-spare-image: $(IMAGE_TOP_DIR)/lamego_trig_spares.png $(IMAGE_TOP_DIR)/lamego_trig_spares_control.png

# Tile edge with its pins and port buffers
$(IMAGE_TILE_DIR)/lane_tile_edge.png: $(IMAGE_TILE_DEF) scripts/tile_image.tcl $(IMAGE_SCRIPTS)
	IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_AREA='$(IMAGE_TILE_EDGE)' IMAGE_RESOLUTION=$(IMAGE_EDGE_RESOLUTION) \
		$(OPENROAD_PICTURE) scripts/tile_image.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
	@grep '^image:' $(@:.png=.log)

# Spare cells of the tile
$(IMAGE_TILE_DIR)/lane_tile_spares.png: $(IMAGE_TILE_DEF) scripts/spare_image.tcl $(IMAGE_SCRIPTS)
	$(IMAGE_SPARE_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_TILE_RESOLUTION) \
		$(OPENROAD_PICTURE) scripts/spare_image.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
	@grep '^image:' $(@:.png=.log)

# Spare cells of the top, whole and in the control region
$(IMAGE_TOP_DIR)/lamego_trig_spares.png: $(IMAGE_TOP_DEF) $(LG_TILE_LEF) scripts/spare_image.tcl $(IMAGE_SCRIPTS)
	$(IMAGE_SPARE_ENV) SPARE_LABELS=1 MACRO_LEFS=$(LG_TILE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(IMAGE_TOP_WIDTH) \
		$(OPENROAD_PICTURE) scripts/spare_image.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
	@grep '^image:' $(@:.png=.log)

$(IMAGE_TOP_DIR)/lamego_trig_spares_control.png: $(IMAGE_TOP_DEF) $(LG_TILE_LEF) scripts/spare_image.tcl $(IMAGE_SCRIPTS)
	$(IMAGE_SPARE_ENV) MACRO_LEFS=$(LG_TILE_LEF) IMAGE_DEF=$< IMAGE_FILE=$@ \
		IMAGE_AREA='$(IMAGE_TOP_CONTROL)' IMAGE_RESOLUTION=$(IMAGE_CONTROL_RESOLUTION) \
		$(OPENROAD_PICTURE) scripts/spare_image.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
	@grep '^image:' $(@:.png=.log)
