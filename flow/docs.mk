# Pictures for the documents

DOC_IMAGES := doc/images/razorbill_placed.png doc/images/conv_partition_placed.png \
  doc/images/razorbill_routed.png doc/images/conv_partition_routed.png

.PHONY: doc-images
doc-images: $(DOC_IMAGES)

# Draw each placed level small enough for the README
doc/images/%_placed.png: $(BUILD)/%/6_place.odb flow/common/image.tcl
	@mkdir -p doc/images $(BUILD)/$*/logs
	@echo "[$*] document picture: $@"
	@$(level_env) QT_QPA_PLATFORM=offscreen IMAGE=$@ IMAGE_RESOLUTION=$(if $(filter razorbill,$*),0.8,0.4) \
	  openroad -no_init -no_splash -exit flow/common/image.tcl > $(BUILD)/$*/logs/doc_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/doc_image.log; exit 1; }

# Draw each routed level small enough for the README
doc/images/%_routed.png: $(BUILD)/%/final.odb flow/common/route_image.tcl
	@mkdir -p doc/images $(BUILD)/$*/logs
	@echo "[$*] document picture: $@"
	@$(level_env) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*/final.def IMAGE=$@ \
	  IMAGE_RESOLUTION=$(if $(filter razorbill,$*),0.8,0.4) \
	  openroad -no_init -no_splash -exit flow/common/route_image.tcl > $(BUILD)/$*/logs/doc_route_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/logs/doc_route_image.log; exit 1; }
