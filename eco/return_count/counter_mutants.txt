# id ;; bench runs, separated by commas ;; text of rtl/config_regs.sv, found exactly once ;; replacement ;; what it breaks
saturation_removed ;; +test=apb ;; end else if (ret_mismatch && mismatch_count != 16'hFFFF) begin ;; end else if (ret_mismatch) begin ;; the count wraps from 0xFFFF to 0
saturation_early ;; +test=apb ;; mismatch_count != 16'hFFFF ;; mismatch_count != 16'hFFFE ;; the count stops at 0xFFFE
clear_drops_result ;; +test=apb ;; mismatch_count <= {15'd0, ret_mismatch}; ;; mismatch_count <= '0; ;; a mismatch in the cycle of a clearing write is lost
count_over_clear ;; +test=apb ;; end else if (mismatch_clear) begin ;; end else if (mismatch_clear && !ret_mismatch) begin ;; a mismatch in the cycle of a clearing write wins over the clear
count_every_cycle ;; +test=apb ;; end else if (ret_mismatch && mismatch_count != 16'hFFFF) begin ;; end else if (mismatch_count != 16'hFFFF) begin ;; every cycle is counted, mismatch or not
count_inverse ;; +test=apb ;; end else if (ret_mismatch && mismatch_count != 16'hFFFF) begin ;; end else if (!ret_mismatch && mismatch_count != 16'hFFFF) begin ;; cycles without a mismatch are counted
step_of_two ;; +test=apb ;; mismatch_count <= mismatch_count + 16'd1; ;; mismatch_count <= mismatch_count + 16'd2; ;; each mismatch adds 2
read_high_half ;; +test=apb ;; RET_MISMATCH_COUNT: read_data = {16'd0, mismatch_count}; ;; RET_MISMATCH_COUNT: read_data = {mismatch_count, 16'd0}; ;; the count reads in bits 31:16
read_sign_extended ;; +test=apb ;; RET_MISMATCH_COUNT: read_data = {16'd0, mismatch_count}; ;; RET_MISMATCH_COUNT: read_data = {{16{mismatch_count[15]}}, mismatch_count}; ;; bits 31:16 copy bit 15 of the count
address_dropped ;; +test=apb ;; assign known = (word <= ARRAY_RDATA_HI) | (word == RET_MISMATCH_COUNT); ;; assign known = (word <= ARRAY_RDATA_HI); ;; 0x28 completes with pslverr and is not cleared by a write
address_widened ;; +test=apb ;; assign known = (word <= ARRAY_RDATA_HI) | (word == RET_MISMATCH_COUNT); ;; assign known = (word <= RET_MISMATCH_COUNT + 10'd1); ;; 0x2C completes without pslverr
no_core_reset ;; +test=apb, +test=resets +seed=3 ;; mismatch_count <= '0; ;; mismatch_count <= mismatch_count; ;; rst does not clear the count
reset_at_power_up_only ;; +test=apb, +test=resets +seed=3 ;; mismatch_count <= '0; ;; mismatch_count <= $isunknown(mismatch_count) ? '0 : mismatch_count; ;; rst clears an unknown count only, so a core reset in traffic keeps the count
clear_on_any_write ;; +test=apb ;; assign mismatch_clear = write_access & (word == RET_MISMATCH_COUNT); ;; assign mismatch_clear = write_access; ;; a write to any listed register clears the count
clear_on_read ;; +test=apb ;; assign mismatch_clear = write_access & (word == RET_MISMATCH_COUNT); ;; assign mismatch_clear = cfg_req_valid & known & (word == RET_MISMATCH_COUNT); ;; a read of 0x28 clears the count
