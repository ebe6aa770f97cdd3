../../../rtl/search_ctrl.sv
../../../rtl/snapshot_store.sv
../../../rtl/code_store.sv
../../../rtl/carrier_rotator.sv
../../../rtl/correlator_array.sv
../../../rtl/partial_store.sv
sram_model.sv
search_datapath_tb.sv
