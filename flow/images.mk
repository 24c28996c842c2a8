# Layout pictures for the run records, from a level's database

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
IMAGE_STAGE ?= 3_place
IMAGE_PIXELS ?= 1200

.PHONY: images

# KLayout reads LEF paths from the DEF's folder, so every path is absolute.
images:
	mkdir -p $(TOP_HOME)/images runs/images
	ODB=$(PART_HOME)/results/asap7/rme_part/base/$(IMAGE_STAGE).odb DEF=$(abspath $(TOP_HOME)/images/rme_part.def) \
		$(OPENROAD) scripts/write_def.tcl
	klayout -zz -r scripts/layout_image.py -rd def=$(abspath $(TOP_HOME)/images/rme_part.def) \
		-rd lefs="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef" \
		-rd png=runs/images/rme_part_$(IMAGE_STAGE).png -rd pixels=$(IMAGE_PIXELS) -rd wires=false
	ODB=$(TOP_HOME)/results/asap7/rme_top/base/$(IMAGE_STAGE).odb DEF=$(abspath $(TOP_HOME)/images/rme_top.def) \
		$(OPENROAD) scripts/write_def.tcl
	klayout -zz -r scripts/layout_image.py -rd def=$(abspath $(TOP_HOME)/images/rme_top.def) \
		-rd lefs="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_256x34.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef $(abspath $(TOP_PART_VIEWS)/rme_part.lef)" \
		-rd png=runs/images/rme_top_$(IMAGE_STAGE).png -rd pixels=$(IMAGE_PIXELS) -rd wires=false
