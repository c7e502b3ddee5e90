# release 1.2: the activation register, an ECO on release 1.1's routed layout
include = "signoff/gmp.limits.toml"
name = "gmp-eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/gmp.v"
def = "build/eco/final/gmp.def"
gds = "build/eco/final/gmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk to core_clk flip-flops"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]"]
reason = "reserved bits of every register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode holds the internal core reset inactive in scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_q"]
reason = "register request from cfg_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_core_q"]
reason = "register acknowledge from core_clk back into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage_q[1]"]
reason = "core reset state into cfg_clk, which holds cfg_ack low during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_addr", "u_cfg_port.access_wdata", "u_cfg_port.access_we"]
reason = "held stable from the request until the acknowledge; the core samples them only in the access cycle that follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_data_core_q"]
reason = "held stable until the next access; cfg_rdata loads it only on the rise of the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode, held at 0 in functional operation"

# outline fixed at RTL freeze (c2c5bfb)
[[goal]]
figure = "die_width_um"
min = 204.335
max = 204.337

[[goal]]
figure = "die_height_um"
min = 129.599
max = 129.601


[[extra_bench]]
top = "gmp_relu_tb"
files = ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv", "build/eco/src/model/gmp_model.sv", "build/eco/src/tb/gmp_relu_tb.sv"]
inc = ["build/eco/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=relu_channels", "+test=relu_layers", "+test=refused_busy", "+test=refused_enabled", "+test=activation_reset"]

# The start is release 1.1's routed layout as make final rebuilds it. The except list is
# written by make eco-frozen-list from the cells that the ECO removed and added.
[frozen]
start = "build/flow/final/gmp.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the removed cells held the old next-state logic of the changed registers and drive nothing once those registers take the new logic; the added flip-flop holds relu and is a new sink of the register file's control clock gate"
except = [
  "_050103_",
  "_058735_",
  "_058736_",
  "_058737_",
  "_058738_",
  "_058739_",
  "_058740_",
  "_058741_",
  "_058767_",
  "_058768_",
  "_058769_",
  "_058770_",
  "_058771_",
  "_058772_",
  "_058773_",
  "_058799_",
  "_058800_",
  "_058801_",
  "_058802_",
  "_058803_",
  "_058804_",
  "_058805_",
  "_058831_",
  "_058832_",
  "_058833_",
  "_058834_",
  "_058835_",
  "_058836_",
  "_058837_",
  "_058863_",
  "_058864_",
  "_058865_",
  "_058866_",
  "_058867_",
  "_058868_",
  "_058869_",
  "_058895_",
  "_058896_",
  "_058897_",
  "_058898_",
  "_058899_",
  "_058900_",
  "_058901_",
  "_058928_",
  "_058929_",
  "_058930_",
  "_058932_",
  "_058933_",
  "_058960_",
  "_058961_",
  "_058962_",
  "_058963_",
  "_058964_",
  "_058965_",
  "_080556_",
  "rebuffer2207",
  "rebuffer2212",
  "rebuffer2213",
  "rebuffer2215",
  "rebuffer2216",
  "rebuffer2217",
  "rebuffer2218",
  "rebuffer2322",
  "rebuffer2328",
  "rebuffer2336",
  "rebuffer2337",
  "rebuffer2339",
  "rebuffer2341",
  "rebuffer2342",
  "rebuffer2343",
  "rebuffer2344",
  "rebuffer2345",
  "rebuffer2346",
  "rebuffer2427",
  "rebuffer2429",
  "rebuffer2430",
  "rebuffer2431",
  "rebuffer2432",
  "rebuffer2433",
  "rebuffer2434",
  "rebuffer2435",
  "rebuffer2594",
  "rebuffer2595",
  "rebuffer2596",
  "rebuffer2597",
  "rebuffer2598",
  "rebuffer2599",
  "rebuffer2600",
  "rebuffer2601",
  "rebuffer2602",
  "rebuffer2603",
  "rebuffer2636",
  "rebuffer2637",
  "rebuffer2639",
  "rebuffer2640",
  "rebuffer2648",
  "rebuffer2659",
  "rebuffer2660",
  "rebuffer2661",
  "rebuffer2662",
  "rebuffer2663",
  "rebuffer2664",
  "rebuffer2665",
  "rebuffer2668",
  "rebuffer2669",
  "rebuffer2670",
  "rebuffer2696",
  "rebuffer2697",
  "rebuffer2698",
  "rebuffer2699",
  "rebuffer2700",
  "rebuffer2701",
  "rebuffer2702",
  "rebuffer2703",
  "rebuffer2709",
  "rebuffer2712",
  "rebuffer2716",
  "rebuffer3349",
  "rebuffer3350",
  "rebuffer3422",
  "rebuffer3707",
  "rebuffer3709",
  "rebuffer3760",
  "rebuffer3761",
  "rebuffer3762",
  "rebuffer3763",
  "rebuffer3764",
  "rebuffer3766",
  "rebuffer3767",
  "rebuffer3768",
  "rebuffer3769",
  "rebuffer3770",
  "rebuffer3771",
  "rebuffer3772",
  "rebuffer3773",
  "rebuffer3774",
  "rebuffer3809",
  "rebuffer3873",
  "rebuffer3874",
  "rebuffer3875",
  "rebuffer3876",
  "rebuffer3877",
  "rebuffer3878",
  "rebuffer3879",
  "rebuffer3881",
  "rebuffer3884",
  "rebuffer3885",
  "rebuffer3888",
  "rebuffer3900",
  "rebuffer3901",
  "rebuffer3902",
  "rebuffer3903",
  "rebuffer3905",
  "rebuffer3910",
  "rebuffer3911",
  "rebuffer3912",
  "rebuffer3913",
  "rebuffer3914",
  "rebuffer3924",
  "rebuffer3925",
  "rebuffer4020",
  "rebuffer4027",
  "rebuffer4028",
  "rebuffer4029",
  "rebuffer4034",
  "rebuffer4035",
  "rebuffer4040",
  "rebuffer4041",
  "remap5132",
  "remap5134",
  "remap5136",
  "_050098_",
  "_050099_",
  "_050102_",
  "_058733_",
  "_058734_",
  "_058765_",
  "_058766_",
  "_058778_",
  "_058780_",
  "_058782_",
  "_058784_",
  "_058786_",
  "_058796_",
  "_058797_",
  "_058829_",
  "_058830_",
  "_058841_",
  "_058843_",
  "_058845_",
  "_058847_",
  "_058849_",
  "_058851_",
  "_058860_",
  "_058861_",
  "_058873_",
  "_058875_",
  "_058877_",
  "_058879_",
  "_058881_",
  "_058883_",
  "_058893_",
  "_058894_",
  "_058905_",
  "_058907_",
  "_058909_",
  "_058913_",
  "_058915_",
  "_058926_",
  "_058937_",
  "_058939_",
  "_058941_",
  "_058943_",
  "_058945_",
  "_058947_",
  "_058958_",
  "_080554_",
  "_080555_",
  "rebuffer2168",
  "rebuffer2172",
  "rebuffer2173",
  "rebuffer2208",
  "rebuffer2210",
  "rebuffer2281",
  "rebuffer2291",
  "rebuffer2326",
  "rebuffer2327",
  "rebuffer2338",
  "rebuffer2340",
  "rebuffer2428",
  "rebuffer2593",
  "rebuffer2606",
  "rebuffer2625",
  "rebuffer2627",
  "rebuffer2629",
  "rebuffer2666",
  "rebuffer2667",
  "rebuffer2692",
  "rebuffer2695",
  "rebuffer2710",
  "rebuffer2711",
  "rebuffer2713",
  "rebuffer2714",
  "rebuffer2715",
  "rebuffer3880",
  "rebuffer3882",
  "rebuffer3904",
  "rebuffer3907",
  "rebuffer4015",
  "remap5107",
  "remap5128",
  "remap5131",
  "remap5133",
  "remap5135",
  "rebuffer8870",
  "_050065_",
  "_050093_",
  "_050097_",
  "_050101_",
  "_058732_",
  "_058764_",
  "_058793_",
  "_058795_",
  "_058828_",
  "_058857_",
  "_058858_",
  "_058859_",
  "_058892_",
  "_058911_",
  "rebuffer2165",
  "rebuffer2321",
  "rebuffer2335",
  "rebuffer2630",
  "rebuffer2658",
  "rebuffer2679",
  "rebuffer2681",
  "rebuffer2708",
  "rebuffer3693",
  "rebuffer3714",
  "rebuffer3883",
  "rebuffer4014",
  "remap5109",
  "remap5111",
  "_050052_",
  "_050058_",
  "_050062_",
  "_050064_",
  "_050068_",
  "_050069_",
  "_050070_",
  "_050072_",
  "_050084_",
  "_050089_",
  "_050092_",
  "_050095_",
  "_050096_",
  "_058730_",
  "_058731_",
  "_058762_",
  "_058763_",
  "_058823_",
  "_058826_",
  "_058827_",
  "_058886_",
  "_058890_",
  "_058891_",
  "_058922_",
  "_058923_",
  "_058954_",
  "_058955_",
  "rebuffer2320",
  "rebuffer2334",
  "rebuffer2426",
  "rebuffer2683",
  "rebuffer2704",
  "rebuffer3425",
  "remap5037",
  "remap5039",
  "remap5108",
  "remap5110",
  "remap5258",
  "rebuffer8868",
  "_049408_",
  "_050050_",
  "_050051_",
  "_050057_",
  "_050066_",
  "_050067_",
  "_050071_",
  "_050077_",
  "_050083_",
  "_050087_",
  "_050088_",
  "_050090_",
  "_050091_",
  "_058729_",
  "_058759_",
  "_058761_",
  "_058791_",
  "_058825_",
  "_058854_",
  "rebuffer2316",
  "rebuffer2671",
  "remap5036",
  "remap5038",
  "remap5041",
  "remap5043",
  "remap5080",
  "remap5082",
  "remap5255",
  "remap5257",
  "_050075_",
  "_050076_",
  "_050081_",
  "_050082_",
  "_050085_",
  "_050086_",
  "_058726_",
  "_058728_",
  "_058758_",
  "_058760_",
  "_058774_",
  "_058776_",
  "_058790_",
  "_058822_",
  "_058824_",
  "_058839_",
  "_058853_",
  "_058855_",
  "_058888_",
  "_058918_",
  "_058950_",
  "rebuffer2329",
  "remap5040",
  "remap5042",
  "remap5079",
  "remap5081",
  "remap5254",
  "_050078_",
  "_050080_",
  "_058710_",
  "_058711_",
  "_058725_",
  "_058742_",
  "_058743_",
  "_058757_",
  "_058789_",
  "_058806_",
  "_058807_",
  "_058821_",
  "_058838_",
  "_058870_",
  "_058871_",
  "_058885_",
  "_058902_",
  "_058903_",
  "_058917_",
  "_058934_",
  "_058935_",
  "_058949_",
  "rebuffer507",
  "rebuffer509",
  "remap4879",
  "_058724_",
  "_058756_",
  "_058788_",
  "_058820_",
  "rebuffer498",
  "rebuffer505",
  "rebuffer506",
  "rebuffer508",
  "remap4821",
  "remap4880",
  "remap4881",
  "remap5252",
  "rebuffer8729",
  "_058723_",
  "_058755_",
  "_058819_",
  "rebuffer499",
  "rebuffer504",
  "remap4737",
  "remap4820",
  "remap4822",
  "remap4823",
  "remap5244",
  "_058722_",
  "_058754_",
  "_058818_",
  "rebuffer496",
  "remap4690",
  "remap4736",
  "remap4738",
  "remap4739",
  "remap5227",
  "_058721_",
  "_058753_",
  "_058817_",
  "rebuffer497",
  "remap4672",
  "remap4689",
  "remap4691",
  "remap4692",
  "remap5217",
  "_058720_",
  "_058752_",
  "_058816_",
  "remap4641",
  "remap4671",
  "remap4673",
  "remap4674",
  "remap5206",
  "_058719_",
  "_058751_",
  "_058815_",
  "_058840_",
  "remap4640",
  "remap4642",
  "remap4643",
  "remap5204",
  "_058718_",
  "_058750_",
  "_058777_",
  "_058814_",
  "_058872_",
  "_058904_",
  "_058936_",
  "rebuffer494",
  "_058717_",
  "_058749_",
  "_058813_",
  "rebuffer495",
  "_058716_",
  "_058748_",
  "_058812_",
  "rebuffer3104",
  "_058715_",
  "_058747_",
  "_058811_",
  "_058714_",
  "_058746_",
  "_058810_",
  "_058713_",
  "_058745_",
  "_058809_",
  "_058712_",
  "_058744_",
  "_058808_",
  "rebuffer490",
  "u_regs.relu$_DFFE_PP_",
]

# bounds set before the layout run from the cone copy on the netlist (479 cells, about
# 1,350 nets whose pins change), with a quarter more for repair
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1700
