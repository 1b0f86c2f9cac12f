`verilator_config

// signals that the race check of the rewind reads
public_flat_rw -module "dma_engine" -var "core_abort"
public_flat_rw -module "dma_engine" -var "restart"
public_flat_rw -module "dma_engine" -var "turn_channel"
public_flat_rw -module "dma_descriptor_table" -var "array_valid"
public_flat_rw -module "dma_descriptor_table" -var "array_channel"
public_flat_rw -module "dma_descriptor_table" -var "data_valid"
public_flat_rw -module "dma_descriptor_table" -var "data_channel"
public_flat_rw -module "dma_channel" -var "lookup_kind"
