`verilator_config

// signals that the race checks read
public_flat_rw -module "dma_engine" -var "core_abort"
public_flat_rw -module "dma_engine" -var "grant_taken"
public_flat_rw -module "dma_processor" -var "turn"
public_flat_rw -module "dma_processor" -var "action1"
public_flat_rw -module "dma_processor" -var "action2"
public_flat_rw -module "dma_processor" -var "action3"
public_flat_rw -module "dma_processor" -var "action4"
public_flat_rw -module "dma_processor" -var "squash"
