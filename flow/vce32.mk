# DERIVATIVE AT 32 COEFFICIENTS
# Revision 2's sources (make eco-src) with the package's NUM_COEFFS set to
# 32, in build/vce32/src, and its case data written anew by the model there.
# The derivative's own patches (vce32/*.patch) follow, each with the run that
# called for it in its header. The levels are vce32_lane and vce32_top
# (flow/vce32_lane/level.mk, flow/vce32_top/level.mk).
VCE32_COEFFS := 32
VCE32_SRC = $(CURDIR)/build/vce32/src
VCE32_PATCHES = $(sort $(wildcard $(CURDIR)/vce32/*.patch))
VCE32_SRC_KEY = $(call key,$(ECO_PATCHES) $(ECO_SOURCES) $(VCE32_PATCHES),$(notdir $(ECO_SOURCES)) NUM_COEFFS=$(VCE32_COEFFS))

.PHONY: vce32-src
vce32-src: eco-src
	@if [ "$$(cat build/vce32/src.key 2>/dev/null)" = "$(VCE32_SRC_KEY)" ]; then \
	  echo "build/vce32/src is up to date"; \
	else \
	  rm -rf build/vce32/src build/vce32/src.key && mkdir -p build/vce32/src/tests && \
	  cp -r build/eco/src/rtl build/eco/src/model build/eco/src/tb build/eco/src/sim build/vce32/src/ && \
	  sed -i -E 's/^(  localparam int NUM_COEFFS = )24;/\1$(VCE32_COEFFS);/' build/vce32/src/rtl/common/vce_pkg.sv && \
	  test $$(grep -cE '^  localparam int NUM_COEFFS = $(VCE32_COEFFS);' build/vce32/src/rtl/common/vce_pkg.sv) -eq 1 || \
	    { echo "ERROR: NUM_COEFFS not set in build/vce32/src/rtl/common/vce_pkg.sv"; exit 1; }; \
	  for patch in $(VCE32_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -p1 -s -d build/vce32/src < $$patch || exit 1; \
	  done; \
	  find build/vce32/src -name '*.orig' -delete; \
	  cd build/vce32/src && python3 model/gen_cases.py > ../gen_cases.log && cd $(CURDIR) && \
	  echo "$(VCE32_SRC_KEY)" > build/vce32/src.key && \
	  echo "build/vce32/src: revision 2 at NUM_COEFFS $(VCE32_COEFFS)"; \
	fi

# The derivative's stage keys read its sources, so they must exist first.
ifneq ($(filter vce32_%,$(LEVEL)),)
ifeq ($(wildcard $(VCE32_SRC)/rtl/common/vce_pkg.sv),)
$(if $(filter vce32-src eco-src,$(MAKECMDGOALS)),,$(error build/vce32/src is missing: run make vce32-src first))
endif
endif
