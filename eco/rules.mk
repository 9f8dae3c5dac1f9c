# Revision B

REVB_DIR := build/revb
REVB_RTL_DIR := $(REVB_DIR)/rtl

# Patched copy of the RTL
.PHONY: revb-rtl
revb-rtl: $(REVB_RTL_DIR)/patched.ok $(REVB_DIR)/kmb_top.json $(REVB_DIR)/kmb_join.json
$(REVB_RTL_DIR)/patched.ok: $(wildcard rtl/*.sv) eco/revb.patch
	rm -rf $(REVB_RTL_DIR)
	mkdir -p $(REVB_RTL_DIR)
	cp rtl/*.sv $(REVB_RTL_DIR)/
	patch -p1 -d $(REVB_RTL_DIR) < eco/revb.patch
	touch $@

# Design descriptions for sign-off, from revision A's
$(REVB_DIR)/kmb_top.json: design.json eco/revb_design.py $(REVB_RTL_DIR)/patched.ok
	python3 eco/revb_design.py $< $(REVB_RTL_DIR) $@
$(REVB_DIR)/kmb_join.json: designs/kmb_join.json eco/revb_design.py $(REVB_RTL_DIR)/patched.ok
	python3 eco/revb_design.py $< $(REVB_RTL_DIR) $@

# Bench runs on the patched RTL, as sign-off judges them
.PHONY: bench-revb bench-kmb_top_revb bench-kmb_join_revb
bench-revb: bench-kmb_top_revb bench-kmb_join_revb
bench-kmb_top_revb bench-kmb_join_revb: bench-%_revb: revb-rtl
	$(SIGNOFF) run signoff/$*_revb.toml --only lock,design,bench --out build/signoff/$*_revb.bench
