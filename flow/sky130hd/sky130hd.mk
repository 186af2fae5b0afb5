# sky130hd set-up shared by the blocks: the technology set-up, and the files every layout stage reads
# the including makefile sets TECH_DIR, DESIGN_JSON, SRAM_CORNERS and PYTHON and defines the stamp function

SKY130HD := flow/sky130hd
SKY130HD_STAGE_INPUTS := $(SKY130HD)/load.tcl $(SKY130HD)/settings.tcl $(SKY130HD)/layer_rc.tcl $(SKY130HD)/extract.tcl

$(TECH_DIR)/tech.json: $(call stamp,tech,$(SKY130HD)/tech_setup.py $(DESIGN_JSON) $(SRAM_CORNERS))
	$(PYTHON) $(SKY130HD)/tech_setup.py --design $(DESIGN_JSON) $(if $(SRAM_CORNERS),--sram-corners $(SRAM_CORNERS)) $(TECH_DIR)
