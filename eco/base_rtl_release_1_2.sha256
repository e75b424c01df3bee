# base_rtl_release_1_2.sha256 : RTL digest of release 1.2
# Written once from commit 96cef28, file by file:
#   git show 96cef28:rtl/FILE | sha256sum
b48f87de7d9d8d18b14b637803982ad2ba903ee981aede8ad390ac6d00b5da77  chroma_rollback.v
54d8054c73b05d0e8e572c296778009d64824822e5ee945df6f8e5c21d3cccac  clock_gate.v
34c5333a7c482856398155908cce172483f6b531aff2926d3949bb9c94ad5f85  config_sync.v
65cde323579736957f9b364b8ff76f8c37b5d208bf2c8c90c63d6772e51ef894  cost_banks.v
d111cbefa094c45f544b836447427655af200a07f498c61828860e92028e40f8  cost_lane.v
584112b2733024697da9ae0e9c771658a444061adf390082454c5bfcdb1f30f3  decision_core.v
8f17342a27ad2a72790b120e7adce3ffac10decd140fde0d1d428f41b8ce3a63  legality_unit.v
867cbeb71d5ebd9378df3fb0b10ce2fc5cb3adb476d98162dfe44534e10e9963  node_table.v
a64b5e4999bcbc5224e9ffacd65825605ba2f15163cc380e04a994dc4ea87762  node_walker.v
5133ee0d05179d346708e2a001c74afbf94b0e5033b4f6dd286915b603bb3247  output_writer.v
4e05c8eadc3585ceccad8b60291adf0b91b9d6e6210f7009ebaae2c8d327031c  record_ingress.v
e09bb1b45d0e181ca4ea46251ecc5bffaa0635d44ab243686b3251d363552eeb  reg_block.v
4fdaadc114eb94223d2d3aabeab3a1b47723d905eba15576662a46519d045880  reset_sync.v
c0c443c9f522e5b55ffc01702db92e2b06426b1fc30d8a190ce766f1eb9964e4  revision_tie.v
8cc8765cbb2e2f60bebcd02cfbf259e34ca9f198ef66a5c41379a83a0696e8cc  sarissa.v
d847e083dfb03c45cb902ca16c0daf265db6d1077fa6894d544e4e00adae3377  sram_128x64.v
72240692009f6fe38f6642a510cf7be444a11ba5c826824d0fc5a274dfe81ac4  sram_256x32.v
364d1d37b8efaf431f92f41b8b5519ecf8097de4eecca6f306a091c535f667e8  sram_256x64.v
8bd5040750dec9c33a2b20a0f54d59c05b240b37f0c5530846c9bf93f2017b18  staging_fifo.v
d87def57f992f17fbed9327acdb48407966db2ccd9bc638936523cc2dfcc87cc  sync_cell.v
