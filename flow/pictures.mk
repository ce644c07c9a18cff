# The README's floorplan picture, cells coloured by unit, is drawn from the final DEF by
# scripts/floorplan_picture.py. FLOORPLAN_DEF may name the final DEF of another build.
FLOORPLAN_DEF ?= $(FLOW_BUILD)/final.def
# the spares that a metal-only ECO used, marked (PICTURE_USED=$(SPARE_USE_LIST) after one)
PICTURE_USED ?=
PICTURE_BUILD := $(abspath $(BUILD))/pictures
PICTURE_LEFS := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28,\
  $(ASAP7_LEF)/$(lef).lef)

.PHONY: floorplan-picture

# redraws doc/images/floorplan.png
floorplan-picture: $(PICTURE_BUILD)/floorplan.png
	cp $< doc/images/floorplan.png

$(PICTURE_BUILD)/floorplan.png: $(FLOORPLAN_DEF) scripts/floorplan_picture.py $(PICTURE_USED)
	mkdir -p $(PICTURE_BUILD)
	python3 scripts/floorplan_picture.py --def $< --lef $(PICTURE_LEFS) --png $@ \
	  --table $(PICTURE_BUILD)/units.txt$(if $(PICTURE_USED), --used $(PICTURE_USED))
