# Layout picture

PICTURE_ODB ?= build/flow/final.odb
PICTURE_OUT ?= build/layout.png

.PHONY: picture

# Draw macros, cell density, keep-out, pins and the clk_core trunk of the routed block
picture:
	openroad -no_splash -threads 2 -python scripts/layout_picture.py $(PICTURE_ODB) --out $(PICTURE_OUT)
