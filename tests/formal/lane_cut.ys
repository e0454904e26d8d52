# unit outputs read by the lane, in both copies
cutpoint w:gold.sync_lost w:mutant.sync_lost w:gold.code_violation w:mutant.code_violation w:gold.disparity_error w:mutant.disparity_error w:gold.decoded_sync w:mutant.decoded_sync w:gold.rx_protocol w:mutant.rx_protocol w:gold.rate_count w:mutant.rate_count w:gold.rate_valid w:mutant.rate_valid w:gold.clock_stopped w:mutant.clock_stopped w:gold.client_type w:mutant.client_type w:gold.wr_overflow w:mutant.wr_overflow w:gold.rd_running w:mutant.rd_running w:gold.rd_underflow w:mutant.rd_underflow w:gold.rd_deleted w:mutant.rd_deleted w:gold.rd_inserted w:mutant.rd_inserted w:gold.rd_fill w:mutant.rd_fill w:gold.block_valid w:mutant.block_valid w:gold.block_data w:mutant.block_data
