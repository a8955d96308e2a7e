# Routed layout pictures

PICTURES := $(BUILD)/pictures
LAYOUT_PICTURE := flow/common/layout_picture.py
SLICE_PICTURE_WIDTH := 1600
TOP_PICTURE_WIDTH := 1600

SLICE_PICTURE_LABELS := \
  --label 'coef SRAM 0=u_fetch0\.u_ram\.u_ram' \
  --label 'coef SRAM 1=u_fetch1\.u_ram\.u_ram' \
  $(foreach k,0 1 2 3 4 5,--label 'interp $(k)=g_element\[$(k)\]\.u_interp\..*')

TOP_PICTURE_LABELS := \
  $(foreach k,0 1 2 3 4 5,--label 'delay SRAM $(k)=g_delay\[$(k)\]\.u_delay\.u_ram\.u_ram') \
  --label 'table SRAM=u_track\.u_ram\.u_ram' \
  $(foreach k,0 1 2 3,--label 'slice $(k)=u_slice$(k)')

# Title from the level, its die size in the DEF and the commit
# $(call picture_title,LEVEL,DEF)
picture_title = $(1) $$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
  /^DIEAREA/ { printf "%.2f x %.2f um", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(2)), \
  build of $$(git describe --always --dirty)

# Prerequisites are GDS, DEF, script
# $(call routed_picture,TOP_CELL,WIDTH,LABELS)
define routed_picture
@mkdir -p $(@D)
$(PYTHON_EXE) $(LAYOUT_PICTURE) --gds $(word 1,$^) --def $(word 2,$^) --top $(1) \
  --out $@ --width $(2) --title "$(call picture_title,$(1),$(word 2,$^))" $(3)
endef

$(PICTURES)/routed_slice.png: $(SLICE_FINAL)/dbf_slice.gds $(SLICE_FINAL)/dbf_slice.def $(LAYOUT_PICTURE)
	$(call routed_picture,dbf_slice,$(SLICE_PICTURE_WIDTH),$(SLICE_PICTURE_LABELS))

$(PICTURES)/routed_top.png: $(TOP_FINAL)/tutsan_dbf.gds $(TOP_FINAL)/tutsan_dbf.def $(LAYOUT_PICTURE)
	$(call routed_picture,tutsan_dbf,$(TOP_PICTURE_WIDTH),$(TOP_PICTURE_LABELS))

.PHONY: pictures
pictures: $(PICTURES)/routed_slice.png $(PICTURES)/routed_top.png
