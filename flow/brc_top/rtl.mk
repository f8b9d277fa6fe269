# Packages first, then every module of the top and its wrappers, relative to the project root.
# The way is read for its ports only, because synthesis keeps it as a black box.
TOP_RTL = rtl/brc_pkg.sv rtl/brc_hash_pkg.sv rtl/brc_way_ecc_pkg.sv \
          $(patsubst $(TOP_ROOT)/%,%,$(sort $(wildcard $(TOP_ROOT)/rtl/brc_top*.sv $(TOP_ROOT)/rtl/brc_miss*.sv))) \
          rtl/brc_apb_slave.sv rtl/brc_regfile.sv \
          rtl/brc_reset_sync.sv rtl/brc_sync.sv rtl/brc_icg.sv rtl/brc_lockup.sv rtl/brc_way.sv
