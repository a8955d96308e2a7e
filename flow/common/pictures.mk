# Routed layout pictures of the slice and the released top

PICTURES := $(BUILD)/pictures
LAYOUT_PICTURE := flow/common/layout_picture.py
SLICE_PICTURE_WIDTH := 1600
TOP_PICTURE_WIDTH := 1600

# Only the slice's registers keep their unit's name. The rotators and the
# beam sum are drawn with the logic in front of their registers, found
# through the nets of the DEF, so that the data can be followed from the
# interpolators through the rotators and the beam sum to the output
# registers and their pins.
SLICE_PICTURE_LABELS := \
  --label 'coef SRAM 0=u_fetch0\.u_ram\.u_ram' \
  --label 'coef SRAM 1=u_fetch1\.u_ram\.u_ram' \
  $(foreach k,$(ELEMENT_INDICES),--label 'interp $(k)=g_element\[$(k)\]\.u_interp\..*') \
  --label 'rotator 0 (interp $(word 1,$(ROTATOR_ELEMENTS)))=u_rotator0\..*' \
  --fan-in 'rotator 0 (interp $(word 1,$(ROTATOR_ELEMENTS)))=u_rotator0\..*' \
  --label 'rotator 1 (interp $(word 2,$(ROTATOR_ELEMENTS)))=u_rotator1\..*' \
  --fan-in 'rotator 1 (interp $(word 2,$(ROTATOR_ELEMENTS)))=u_rotator1\..*' \
  --fan-in 'beam sum=u_beam_sum\.bm_data.*' \
  --label 'output registers=u_beam_sum\.bm_.*' \
  --pins 'bm_data pins=bm_data\[\d+\]|bm_valid'
SLICE_PICTURE_LEFS := $(STD_LEF) $(call sram_lef,$(SLICE_SRAM))

TOP_PICTURE_LABELS := \
  $(foreach k,$(ELEMENT_INDICES),--label 'delay SRAM $(k)=g_delay\[$(k)\]\.u_delay\.u_ram\.u_ram') \
  --label 'table SRAM=u_track\.u_ram\.u_ram' \
  $(foreach k,0 1 2 3,--label 'slice $(k)=u_slice$(k)') \
  --label 'APB registers=u_regs\..*'

# The ECO's added cells are boxed on its top. Another top has none unless
# RELEASE_TOP_ECO_CELLS names a list.
RELEASE_TOP_ECO_CELLS ?= $(if $(filter $(ECO_FINAL),$(RELEASE_TOP_FINAL)),$(ECO)/eco_cells.txt)
TOP_PICTURE_MARKS = $(if $(RELEASE_TOP_ECO_CELLS),\
  --mark "ECO: IDENT register ($$(grep -c . $(RELEASE_TOP_ECO_CELLS)) cells)=$(RELEASE_TOP_ECO_CELLS)")

# Title from the level, its die size in the DEF and the commit
# $(call picture_title,LEVEL,DEF)
picture_title = $(1) $$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
  /^DIEAREA/ { printf "%.2f x %.2f um", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(2)), \
  build of $$(git describe --always --dirty)

# The layouts are read where the flow left them and are never prerequisites,
# so that drawing them cannot start the flow again
# $(call routed_picture,GDS,DEF,TOP_CELL,WIDTH,OUT,OPTIONS)
define routed_picture
@for file in $(1) $(2); do test -f $$file || { echo "missing $$file"; exit 1; }; done
mkdir -p $(PICTURES)
$(PYTHON_EXE) $(LAYOUT_PICTURE) --gds $(1) --def $(2) --top $(3) \
  --out $(5) --width $(4) --title "$(call picture_title,$(3),$(2))" $(6)
endef

.PHONY: pictures picture-routed-slice picture-routed-top
pictures: picture-routed-slice picture-routed-top

picture-routed-slice:
	$(call routed_picture,$(SLICE_FINAL)/dbf_slice.gds,$(SLICE_FINAL)/dbf_slice.def,dbf_slice,$(SLICE_PICTURE_WIDTH),\
	  $(PICTURES)/routed_slice.png,$(SLICE_PICTURE_LABELS) --lef $(SLICE_PICTURE_LEFS))

picture-routed-top:
	$(call routed_picture,$(RELEASE_TOP_FINAL)/tutsan_dbf.gds,$(RELEASE_TOP_FINAL)/tutsan_dbf.def,tutsan_dbf,$(TOP_PICTURE_WIDTH),\
	  $(PICTURES)/routed_top.png,$(TOP_PICTURE_LABELS) $(TOP_PICTURE_MARKS))
