# Layout picture for the README, from the routed database

PICTURE_DB ?= $(BUILD)/flow/9_final.odb
PICTURE_PNG ?= doc/img/stq_routed.png

.PHONY: picture
picture: $(PICTURE_DB)
	@mkdir -p $(BUILD)/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_SHAPES=$(BUILD)/picture/shapes.txt \
		timeout 600 openroad -no_init -threads 1 -exit scripts/layout_picture.tcl > $(BUILD)/picture/shapes.log 2>&1
	PICTURE_SHAPES=$(BUILD)/picture/shapes.txt PICTURE_PNG=$(PICTURE_PNG) \
		timeout 300 $(PYTHON_EXE) scripts/layout_picture.py
