# ============================================================================
# level_floor_points.tsv : base nets at the ports of the ECO logic
# ============================================================================
#
# An input is the net on the pin of the one instance named; an output takes
# that pin of every instance named, off its old net. Names are those of the
# base top's routed database; * matches any text.
#
# port                  direction  pin      instance
clk                     input      CLK      u_regs.rsp_valid$_DFF_PP0_
rst_n                   input      RESET_B  u_regs.rsp_valid$_DFF_PP0_
req_valid               input      Q        u_ahb.req_valid$_DFF_PP0_
req_write               input      Q        u_ahb.req_write$_DFFE_PP0P_
req_addr[0]             input      Q        u_ahb.req_addr[0]$_DFFE_PP0P_
req_addr[1]             input      Q        u_ahb.req_addr[1]$_DFFE_PP0P_
req_addr[2]             input      Q        u_ahb.req_addr[2]$_DFFE_PP0P_
req_addr[3]             input      Q        u_ahb.req_addr[3]$_DFFE_PP0P_
req_addr[4]             input      Q        u_ahb.req_addr[4]$_DFFE_PP0P_
req_addr[5]             input      Q        u_ahb.req_addr[5]$_DFFE_PP0P_
req_addr[6]             input      Q        u_ahb.req_addr[6]$_DFFE_PP0P_
req_addr[7]             input      Q        u_ahb.req_addr[7]$_DFFE_PP0P_
req_addr[8]             input      Q        u_ahb.req_addr[8]$_DFFE_PP0P_
req_addr[9]             input      Q        u_ahb.req_addr[9]$_DFFE_PP0P_
req_addr[10]            input      Q        u_ahb.req_addr[10]$_DFFE_PP0P_
req_addr[11]            input      Q        u_ahb.req_addr[11]$_DFFE_PP0P_
req_addr[12]            input      Q        u_ahb.req_addr[12]$_DFFE_PP0P_
req_addr[13]            input      Q        u_ahb.req_addr[13]$_DFFE_PP0P_
req_addr[14]            input      Q        u_ahb.req_addr[14]$_DFFE_PP0P_
req_addr[15]            input      Q        u_ahb.req_addr[15]$_DFFE_PP0P_
req_wdata[0]            input      Q        u_ahb.req_wdata[0]$_DFFE_PP0P_
req_wdata[1]            input      Q        u_ahb.req_wdata[1]$_DFFE_PP0P_
req_wdata[2]            input      Q        u_ahb.req_wdata[2]$_DFFE_PP0P_
req_wdata[3]            input      Q        u_ahb.req_wdata[3]$_DFFE_PP0P_
req_wdata[4]            input      Q        u_ahb.req_wdata[4]$_DFFE_PP0P_
req_wdata[5]            input      Q        u_ahb.req_wdata[5]$_DFFE_PP0P_
rsp_error_next          input      D        u_regs.rsp_error$_DFFE_PP0P_
rsp_rdata_next[0]       input      D        u_regs.rsp_rdata[0]$_DFFE_PP0P_
rsp_rdata_next[1]       input      D        u_regs.rsp_rdata[1]$_DFFE_PP0P_
rsp_rdata_next[2]       input      D        u_regs.rsp_rdata[2]$_DFFE_PP0P_
rsp_rdata_next[3]       input      D        u_regs.rsp_rdata[3]$_DFFE_PP0P_
rsp_rdata_next[4]       input      D        u_regs.rsp_rdata[4]$_DFFE_PP0P_
rsp_rdata_next[5]       input      D        u_regs.rsp_rdata[5]$_DFFE_PP0P_
write_status[0]         input      D        u_fifo.g_word[0].word_reg[62]$_DFF_PP0_
write_status[1]         input      D        u_fifo.g_word[0].word_reg[63]$_DFF_PP0_
write_level[0]          input      D        u_fifo.g_word[0].word_reg[0]$_DFF_PP0_
write_level[1]          input      D        u_fifo.g_word[0].word_reg[1]$_DFF_PP0_
write_level[2]          input      D        u_fifo.g_word[0].word_reg[2]$_DFF_PP0_
write_level[3]          input      D        u_fifo.g_word[0].word_reg[3]$_DFF_PP0_
write_level[4]          input      D        u_fifo.g_word[0].word_reg[4]$_DFF_PP0_
write_level[5]          input      D        u_fifo.g_word[0].word_reg[5]$_DFF_PP0_
rsp_error_floor         output     D        u_regs.rsp_error$_DFFE_PP0P_
rsp_rdata_floor[0]      output     D        u_regs.rsp_rdata[0]$_DFFE_PP0P_
rsp_rdata_floor[1]      output     D        u_regs.rsp_rdata[1]$_DFFE_PP0P_
rsp_rdata_floor[2]      output     D        u_regs.rsp_rdata[2]$_DFFE_PP0P_
rsp_rdata_floor[3]      output     D        u_regs.rsp_rdata[3]$_DFFE_PP0P_
rsp_rdata_floor[4]      output     D        u_regs.rsp_rdata[4]$_DFFE_PP0P_
rsp_rdata_floor[5]      output     D        u_regs.rsp_rdata[5]$_DFFE_PP0P_
write_status_floor[0]   output     D        u_fifo.g_word[*].word_reg[62]$_DFF_PP0_
write_status_floor[1]   output     D        u_fifo.g_word[*].word_reg[63]$_DFF_PP0_
