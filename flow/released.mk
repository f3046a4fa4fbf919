# RTL BEFORE THE REGISTER RESET FIX
# The register reset tests must fail on the held set's reload as it was before the fix (eco/released_rtl.patch). The
# copy of A and B and the copy of B1 and the grade with B1's patch are made again whenever the tree's RTL or a patch
# changes.
RELEASED_DIR := $(BUILD)/released
RELEASED_TREE := $(RELEASED_DIR)/tree
RELEASED_B1_TREE := $(RELEASED_DIR)/b1_tree
RELEASED_INPUTS = $(sort $(wildcard rtl/*.sv)) eco/released_rtl.patch eco/b1_rtl.patch

.PHONY: released-tree

released-tree:
	@mkdir -p $(RELEASED_DIR)
	@sum=$$(sha256sum $(RELEASED_INPUTS) flow/released.mk | sha256sum | cut -d' ' -f1); \
	if [ -d $(RELEASED_B1_TREE) ] && [ "$$sum" = "$$(cat $(RELEASED_DIR)/tree.sha256 2>/dev/null)" ]; then \
	  echo "released-tree: inputs unchanged"; \
	else \
	  rm -rf $(RELEASED_TREE) $(RELEASED_B1_TREE) $(RELEASED_DIR)/tree.sha256 && \
	  mkdir -p $(RELEASED_TREE) $(RELEASED_B1_TREE) && cp -r rtl $(RELEASED_TREE)/ && cp -r rtl $(RELEASED_B1_TREE)/ && \
	  for step in $(RELEASED_TREE):eco/released_rtl.patch $(RELEASED_B1_TREE):eco/released_rtl.patch $(RELEASED_B1_TREE):eco/b1_rtl.patch; do \
	    patch -d $${step%%:*} -p1 --forward --no-backup-if-mismatch < $${step#*:} > $(RELEASED_DIR)/patch.log 2>&1 \
	      || { cat $(RELEASED_DIR)/patch.log; echo "released-tree: $${step#*:} does not apply to $${step%%:*}"; exit 1; }; \
	  done && \
	  if find $(RELEASED_DIR) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "released-tree: rejected hunks"; exit 1; fi && \
	  if cmp -s rtl/rpe_config_cdc.sv $(RELEASED_TREE)/rtl/rpe_config_cdc.sv; then echo "released-tree: the copy equals the tree"; exit 1; fi && \
	  echo "$$sum" > $(RELEASED_DIR)/tree.sha256 && echo "released-tree: copies in $(RELEASED_DIR)"; \
	fi
