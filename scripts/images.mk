# Pictures of the layout for the documents

IMAGES_DIR := $(BLOCK_DIR)/images
# the compact derivative's pictures and unit table stand apart from the release layout's
PICTURES_DIR := doc$(if $(LAYOUT),/$(LAYOUT))
UNIT_TABLE := runs/unit_placement$(if $(LAYOUT),_$(LAYOUT)).rst
IMAGE_NETLIST = $(or $(FINAL_NETLIST),$(LAST_NETLIST))
IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

.PHONY: image images

# picture of the placed design, drawn by OpenROAD and shrunk to a few colors
image: $(PICTURES_DIR)/layout_placed.png
$(PICTURES_DIR)/layout_placed.png: $(PLACE_DEF) flow/image.tcl
	@mkdir -p $(IMAGES_DIR)
	DEF=$(PLACE_DEF) IMAGE=$(IMAGES_DIR)/layout_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 4 -exit flow/image.tcl > $(IMAGES_DIR)/layout_placed.log 2>&1 \
		|| { tail -20 $(IMAGES_DIR)/layout_placed.log; exit 1; }
	@mkdir -p $(@D)
	magick $(IMAGES_DIR)/layout_placed.png -resize 720x -colors 16 $@

# the final layout with its wires, and its cells coloured by unit with the table
images: $(PICTURES_DIR)/layout_routed.png $(PICTURES_DIR)/layout_units.png $(UNIT_TABLE)

$(PICTURES_DIR)/layout_routed.png: $(FINAL_DEF) flow/image.tcl
	@mkdir -p $(IMAGES_DIR)
	DEF=$(FINAL_DEF) IMAGE=$(IMAGES_DIR)/layout_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads 4 -exit flow/image.tcl > $(IMAGES_DIR)/layout_routed.log 2>&1 \
		|| { tail -20 $(IMAGES_DIR)/layout_routed.log; exit 1; }
	@mkdir -p $(@D)
	magick $(IMAGES_DIR)/layout_routed.png -resize 720x -colors 64 $@

# Both files come from one run and are copied out only when it passes. Once
# the sign-off run has measured power, the table takes each unit's share.
UNIT_POWER = $(wildcard build/signoff/bp_search$(if $(LAYOUT),_$(LAYOUT))/power/instances.tsv)
$(PICTURES_DIR)/layout_units.png $(UNIT_TABLE) &: $(FINAL_DEF) $(IMAGE_NETLIST) scripts/unit_map.py $(UNIT_POWER)
	@mkdir -p $(IMAGES_DIR)
	python3 scripts/unit_map.py --def $(FINAL_DEF) --netlist $(IMAGE_NETLIST) --lef $(IMAGE_LEFS) \
		--image $(IMAGES_DIR)/layout_units.png --table $(IMAGES_DIR)/unit_placement.rst --work $(IMAGES_DIR) \
		--target images $(if $(UNIT_POWER),--power $(UNIT_POWER))
	@mkdir -p $(PICTURES_DIR)
	cp $(IMAGES_DIR)/layout_units.png $(PICTURES_DIR)/layout_units.png
	cp $(IMAGES_DIR)/unit_placement.rst $(UNIT_TABLE)
