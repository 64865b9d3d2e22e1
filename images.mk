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

.PHONY: images layout-images lane_tile-edge-image lane_tile-spare-image lamego_trig-spare-image
images: layout-images lane_tile-edge-image lane_tile-spare-image lamego_trig-spare-image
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

# Placed and routed pictures of each level, named by grade, in the grade's
# build folder. The routed pictures show the final stages named above. The
# tile is drawn at two sites a pixel, 1245 pixels high, and the top at the
# width of the flow's own top pictures.
IMAGE_GRADE_DIR := $(BUILD_DIR)/images
IMAGE_LAYOUT_WIDTH ?= 1600
IMAGE_LAYOUTS := $(foreach block,lane_tile lamego_trig,$(foreach stage,place route,$(IMAGE_GRADE_DIR)/$(block)_$(GRADE)_$(stage).png))

layout-images: $(IMAGE_LAYOUTS)

# Report the size of a picture
define image_size
@python3 -c 'import os, struct, sys; width, height = struct.unpack(">II", open(sys.argv[1], "rb").read()[16:24]); \
	print(f"image: {os.path.basename(sys.argv[1])} {width} x {height} pixels, {os.path.getsize(sys.argv[1]) // 1024} kB")' $@
endef

# Tile, with its port buffers and pins marked
define tile_layout_image
@mkdir -p $(@D)
@IMAGE_DEF=$(1) IMAGE_FILE=$@ IMAGE_RESOLUTION=$(LT_IMAGE_RESOLUTION) \
	$(OPENROAD_PICTURE) scripts/tile_image.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
$(image_size)
endef

$(IMAGE_GRADE_DIR)/lane_tile_$(GRADE)_place.png: $(LT_BUILD)/place/lane_tile.odb $(LT_IMAGE_IN)
	$(call tile_layout_image,$(LT_BUILD)/place/lane_tile.def)

$(IMAGE_GRADE_DIR)/lane_tile_$(GRADE)_route.png: $(IMAGE_TILE_DEF) $(LT_IMAGE_IN)
	$(call tile_layout_image,$(IMAGE_TILE_DEF))

# Top, with the tiles drawn as their abstract
define top_layout_image
@mkdir -p $(@D)
@MACRO_LEFS=$(LG_TILE_LEF) IMAGE_DEF=$(1) IMAGE_FILE=$@ IMAGE_WIDTH=$(IMAGE_LAYOUT_WIDTH) \
	$(OPENROAD_IMAGE) scripts/top_picture.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
$(image_size)
endef

$(IMAGE_GRADE_DIR)/lamego_trig_$(GRADE)_place.png: $(LG_BUILD)/place/lamego_trig.def $(LG_TILE_LEF) scripts/top_picture.tcl
	$(call top_layout_image,$<)

$(IMAGE_GRADE_DIR)/lamego_trig_$(GRADE)_route.png: $(IMAGE_TOP_DEF) $(LG_TILE_LEF) scripts/top_picture.tcl
	$(call top_layout_image,$<)
