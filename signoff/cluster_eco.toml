# Cluster ECO revision

include = "signoff/cluster_eco.limits.toml"
design = "designs/cluster_eco.json"

[files]
synth = "build/cluster_eco/1_synth.v"
def = "build/cluster_eco/6_final.def"
gds = "build/cluster_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/cluster_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Routed base revision
# The result pins move, so pins and pin order are not kept. The repair buffers of the old climb to the
# north edge are removed, and the inverters that drove them, with the buffer behind out_ready, stand
# next to the new pins.
[frozen]
start = "build/cluster_eco/0_base.def"
keep = ["ports", "logic", "clock_tree", "placement", "outline"]
reason = "the ECO removes the base revision's repair buffers (load_slew*, rebuffer*) between the result flops and the north edge, and moves each result output's inverter and the out_ready buffer next to its pin on the east edge"
except = [
    "load_slew*", "rebuffer*",
    "_14683_", "_14684_", "_14685_", "_14686_", "_14687_", "_14688_", "_14689_", "_14690_",
    "_14691_", "_14692_", "_14693_", "_14694_", "_14695_", "_14696_", "_14697_", "_14698_",
    "_14699_", "_14700_", "_14701_", "_14702_", "_14703_", "_14704_", "_14705_", "_14706_",
    "_14707_", "_14708_", "_14709_", "_14710_", "_14711_", "_14712_", "_14713_", "_14714_",
    "_14715_", "_14716_", "_14717_", "_14718_", "_14719_", "_14720_", "_14721_", "_14722_",
    "_14723_", "_14724_", "_14725_", "_14726_", "_14727_", "_14728_", "_14729_", "_14730_",
    "_14731_", "_14732_", "_14733_", "_14734_", "_14735_", "_14736_", "_14737_", "_14738_",
    "_14739_", "_14740_", "_14741_", "_14742_", "_14743_", "_14744_", "_14745_", "_14746_",
    "_14747_", "_14748_", "_14749_", "_14750_", "_14751_", "_14752_", "_14753_", "_14754_",
    "_14755_", "_14756_", "_14757_", "_14758_", "_14759_", "_14760_", "_14761_", "_14762_",
    "_14763_", "_14764_", "_14765_", "_14766_", "_14767_", "_14768_", "_14769_", "_14770_",
    "_14771_", "_14772_", "_14773_", "_14774_", "_14775_", "_14776_", "_14777_", "_14778_",
    "_14779_", "_14780_", "_14781_", "_14782_", "_14783_", "_14784_", "_14785_", "_14786_",
    "_14787_", "_14788_", "_14789_", "_14790_", "_14791_", "_14792_", "_14793_", "_14794_",
    "_14795_", "_14796_", "_14797_", "_14798_", "_14799_", "_14800_", "_14801_", "_14802_",
    "_14803_", "_14804_", "_14805_", "_14806_", "_14807_", "_14808_", "_14809_", "_14810_",
    "_14811_", "_14812_", "_14813_", "_14814_", "_14815_", "_14816_", "_14817_", "_14818_",
    "_14819_", "_14820_", "_14821_", "_14822_", "_14823_", "_14824_", "_14825_", "_14826_",
    "_14827_", "_14828_", "_14829_", "_14830_", "_14831_", "_14832_", "_14833_", "_14834_",
    "_14835_", "_14836_", "_14837_", "_14838_", "_14839_", "_14840_", "_14841_", "_14842_",
    "_14843_", "_14844_", "_14845_", "_14846_", "_14847_", "_14848_", "_14849_", "_14850_",
    "_14851_", "_14852_", "_14853_", "_14854_", "_14855_", "_14856_", "_14857_", "_14858_",
    "_14859_", "_14860_", "_14861_", "_14862_", "_14863_", "_14864_", "_14865_", "_14866_",
    "_14867_", "_14868_", "_14869_", "_14870_", "_14871_", "_14872_", "_14873_", "_14874_",
    "_14875_", "_14876_", "_14877_", "_14878_", "_14879_", "_14880_", "_14881_", "_14882_",
    "_14883_", "_14884_", "_14885_", "_14886_", "_14887_", "_14888_", "_14889_", "_14890_",
    "_14891_", "_14892_", "_14893_", "_14894_", "_14895_", "_14896_", "_14897_", "_14898_",
    "_14899_", "_14900_", "_14901_", "_14902_", "_14903_", "_14904_", "_14905_", "_14906_",
    "_14907_", "_14908_", "_14909_", "_14910_", "_14911_", "_14912_", "_14913_", "_14914_",
    "_14915_", "_14916_", "_14917_", "_14918_", "_14919_", "_14920_", "_14921_", "_14922_",
    "_14923_", "_14924_", "_14925_", "_14926_", "_14927_", "_14928_", "_14929_", "_14930_",
    "_14931_", "_14932_", "_14933_", "_14934_", "_14935_", "_14936_", "_14937_", "_14938_",
    "_14939_", "_14940_", "_14941_", "_14942_", "_14943_", "_14944_", "_14945_", "_14946_",
    "_14947_", "_14948_",
]

# Hardened tile, placed eight times
[[macro]]
name = "npu_tile"
lef = "build/tile/tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/npu_tile_SS.lib", typical = "build/tile/views/npu_tile_TT.lib", fast = "build/tile/views/npu_tile_FF.lib" }

# SRAMs inside the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan port budgets in functional mode
# The chains shift only in shift mode, and their ports keep the shift mode's share of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_safety_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_collector.record_request*", "u_reporter.record_acknowledge*"]
reason = "request and acknowledge of the error record handshake between clk_core and clk_safety"

[[crossing]]
scheme = "qualified"
from = ["u_collector.record[*]*"]
reason = "the record is held stable until acknowledged, and the reporter captures it through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "chains 0 to 15 pass straight to the tiles' scan inputs, which no flop reads while scan_en is low in functional mode"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched after global placement, and the RTL ties their outputs low"
