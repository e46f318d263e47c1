// Round-trip probes, written by scripts/checks/roundtrip_probes.py
// Run: commit 0123456789ab, netlists build/top/final.v and build/lane/final.v
assign request_valid[0:0] = {dut.u_lane0.\read_valid[0]$_DFF_PN0_ .Q};
assign request_address[8:0] = {dut.u_lane0.\read_address[8]$_DFF_P_ .Q, dut.u_lane0.\read_address[7]$_DFF_P_ .Q, dut.u_lane0.\read_address[6]$_DFF_P_ .Q, dut.u_lane0.\read_address[5]$_DFF_P_ .Q, dut.u_lane0.\read_address[4]$_DFF_P_ .Q, dut.u_lane0.\read_address[3]$_DFF_P_ .Q, dut.u_lane0.\read_address[2]$_DFF_P_ .Q, dut.u_lane0.\read_address[1]$_DFF_P_ .Q, dut.u_lane0.\read_address[0]$_DFF_P_ .Q};

task automatic load_banks();
  for (int word = 0; word < 512; word++) begin
    dut.\u_bank0.u_ram.u_macro .mem[word] = bank_tag(0, word);
  end
endtask
