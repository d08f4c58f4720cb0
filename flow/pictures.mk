# PLACEMENT PICTURE
# The placed DEF and the congestion report are read but never made from here, so the target
# cannot start the layout flow: it fails if either is missing.
PLACEMENT_PICTURE_DEF := $(BUILD)/place/$(TOP).def
PLACEMENT_PICTURE_CONGESTION := $(BUILD)/global_route/congestion.rpt

.PHONY: placement-picture
placement-picture:
	@for file in $(PLACEMENT_PICTURE_DEF) $(PLACEMENT_PICTURE_CONGESTION); do \
	  test -f $$file || { echo "placement-picture: $$file is missing (make global-route)"; exit 1; }; done
	$(PYTHON_EXE) flow/placement_picture.py $(PLACEMENT_PICTURE_DEF) $(PLACEMENT_PICTURE_CONGESTION) \
	  $(BUILD)/place/placement.png $(REVISION)
