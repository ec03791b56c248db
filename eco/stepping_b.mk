# ============================================================================
# stepping_b.mk : stepping B RTL copy and its design file
# ============================================================================
STEPPING_B_DIR   := build/stepping_b
STEPPING_B_RTL   := $(addprefix $(STEPPING_B_DIR)/,$(RTL_FILES))
STEPPING_B_JSON  := $(STEPPING_B_DIR)/design.json
STEPPING_B_PATCH := eco/stepping_b.patch

.PHONY: stepping-b-rtl

stepping-b-rtl: $(STEPPING_B_JSON)

# Patched copy of the RTL
$(STEPPING_B_DIR)/rtl.stamp: $(RTL_FILES) $(STEPPING_B_PATCH)
	rm -rf $(STEPPING_B_DIR)/rtl
	mkdir -p $(STEPPING_B_DIR)
	cp -r rtl $(STEPPING_B_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -d $(STEPPING_B_DIR) < $(STEPPING_B_PATCH)
	! diff -rq rtl $(STEPPING_B_DIR)/rtl > /dev/null
	touch $@

$(STEPPING_B_RTL): $(STEPPING_B_DIR)/rtl.stamp

# Stepping B design file
$(STEPPING_B_JSON): design.json $(STEPPING_B_DIR)/rtl.stamp eco/stepping_b.mk
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(STEPPING_B_DIR)/" + name for name in design["files"]]; \
	  runs = design["bench"]["plusargs"]; \
	  assert all(run.startswith("+test=") for run in runs); \
	  design["bench"]["plusargs"] = [run + "_stepping_b" for run in runs]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@
