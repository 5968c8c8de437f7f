# ============================================================================
# eco_images.mk
# Routed pictures of the ECO with spare cells shown
# ============================================================================

ECO_IMAGE_SPARES := spare_*
ECO_IMAGE_CELLS  := eco_*

# The top is drawn against the ECO's own partition abstract. The LEFs are
# left out of the prerequisites, because the abstract's own rule would
# otherwise rebuild the partition's views
define eco_image_rules

$(ECO_DIR)/$(1)/final/$(1)_eco.png: $(ECO_DIR)/$(1)/final/$(1).def scripts/layout_image.tcl
	LEF_FILES="$$(ECO_LEFS_$(1))" DEF_FILE=$$< IMAGE_FILE=$$@ \
	  HIGHLIGHT="$(ECO_IMAGE_SPARES)" HIGHLIGHT_SECOND="$(ECO_IMAGE_CELLS)" \
	  $$(OPENROAD_IMAGE) scripts/layout_image.tcl 2>&1 | tee $$(@D)/eco_image.log

endef

$(eval $(call eco_image_rules,corr_sw))
$(eval $(call eco_image_rules,velour_corr))

eco-images: $(ECO_DIR)/corr_sw/final/corr_sw_eco.png $(ECO_DIR)/velour_corr/final/velour_corr_eco.png

.PHONY: eco-images
