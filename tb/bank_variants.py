# broken copies of the vote bank unit bench, each of which must fail: "late" moves the
# port 0 write to the fifth edge, "gap2" keeps the scan and first-vote gaps at 2 cycles
import sys
from pathlib import Path

source = Path("tests/unit/bva_vote_bank_tb.sv").read_text()
out_dir = Path(sys.argv[1])
out_dir.mkdir(parents=True, exist_ok=True)

late = source.replace("  bva_sram u_ram (", """  logic        late_en;
  logic        late_we;
  logic [3:0]  late_mask;
  logic [8:0]  late_addr;
  logic [31:0] late_data;

  always_ff @(posedge clk) begin
    {late_en, late_we, late_mask, late_addr, late_data} <= {ram_p0_en, ram_p0_we, ram_p0_wmask, ram_p0_addr, ram_p0_wdata};
  end

  bva_sram u_ram (""", 1)
for port, late_net in [("en", "late_en"), ("we", "late_we"), ("wmask", "late_mask"), ("addr", "late_addr"), ("wdata", "late_data")]:
    connection = f"(ram_p0_{port})"
    head, tail = late.split("  bva_sram u_ram (", 1)
    if tail.count(connection) != 1:
        sys.exit(f"bank_variants: port 0 {port} connection not found")
    late = head + "  bva_sram u_ram (" + tail.replace(connection, f"({late_net})", 1)

gap = "localparam int GAP = 3;"
if late == source or source.count(gap) != 1:
    sys.exit("bank_variants: the bench no longer has the expected text")

(out_dir / "bva_vote_bank_late_tb.sv").write_text(late)
(out_dir / "bva_vote_bank_gap2_tb.sv").write_text(source.replace(gap, "localparam int GAP = 2;"))
