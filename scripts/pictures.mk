# ==============================================================================
# pictures.mk
# Layout pictures of both revisions for the README
# ==============================================================================

# Each revision is drawn from its own final DEF, which make gds and
# make REVISION=final gds write.
PICTURE_BASE   ?= build/base/final
PICTURE_FINAL  ?= build/final/final
PICTURE_WORK   ?= build/pictures
PICTURE_IMAGES ?= doc/images
PICTURE_LEFS   := $(shell printf 'source flow/settings.tcl\nputs $$lef_files\n' | tclsh)

DOC_PICTURES := $(foreach revision,base final,$(PICTURE_IMAGES)/bte_$(revision)_routed.png \
                                                $(PICTURE_IMAGES)/bte_$(revision)_units.png)

.PHONY: doc-pictures

doc-pictures: $(DOC_PICTURES)

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

# 600 pixels wide and quantized to 24 colours, as for doc-picture. The PNG's
# dates are left out, so that an unchanged layout gives an unchanged file.
define routed_picture
@mkdir -p $(PICTURE_WORK) $(@D)
LAYOUT_DEF=$< PICTURE_PNG=$(PICTURE_WORK)/$(@F) PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_WORK)/$(@F:.png=.log) 2>&1 \
  || { cat $(PICTURE_WORK)/$(@F:.png=.log); exit 1; }
convert $(PICTURE_WORK)/$(@F) -colors 24 -define png:exclude-chunk=date,time PNG8:$@
endef

$(PICTURE_IMAGES)/bte_base_routed.png: $(PICTURE_BASE)/final.def scripts/layout_picture.tcl
	$(routed_picture)

$(PICTURE_IMAGES)/bte_final_routed.png: $(PICTURE_FINAL)/final.def scripts/layout_picture.tcl
	$(routed_picture)

# ------------------------------------------------------------------------------
# Placement by unit
# ------------------------------------------------------------------------------

$(PICTURE_IMAGES)/bte_base_units.png: $(PICTURE_BASE)/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	python3 scripts/unit_picture.py $< --lef $(PICTURE_LEFS) --title 'bte_base placement' -o $@

$(PICTURE_IMAGES)/bte_final_units.png: $(PICTURE_FINAL)/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	python3 scripts/unit_picture.py $< --lef $(PICTURE_LEFS) --title 'bte_final placement' -o $@

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The 163.68 MHz layouts of both revisions, from make REVISION=base_164 gds
# and make REVISION=final_164 gds
GRADE_PICTURES := $(foreach revision,base final,$(PICTURE_IMAGES)/bte_$(revision)_164_routed.png \
                                                  $(PICTURE_IMAGES)/bte_$(revision)_164_units.png)

.PHONY: grade-pictures

grade-pictures: $(GRADE_PICTURES)

$(PICTURE_IMAGES)/bte_%_164_routed.png: build/%_164/final/final.def scripts/layout_picture.tcl
	$(routed_picture)

$(PICTURE_IMAGES)/bte_%_164_units.png: build/%_164/final/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	python3 scripts/unit_picture.py $< --lef $(PICTURE_LEFS) --title 'bte_$*_164 units' -o $@
