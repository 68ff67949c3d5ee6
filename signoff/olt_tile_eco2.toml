# Hollandite-OLT tracking tile, second ECO
include = "signoff/olt_tile_eco2.limits.toml"
design = "designs/olt_tile_eco2.json"
patience = 2

[files]
# Release 1.3's tile. The second ECO changes only the tile's assertions, which
# synthesis leaves out, so the tile keeps the first ECO's netlist and layout:
# the routed release 1.2 database with the changed registers' cones copied in
# from the first patched RTL's synthesis and the cells that drive nothing
# swept, before placement and repair
synth = "build/olt_tile_eco1/eco_1_patch.v"
def = "build/olt_tile_eco1/final/olt_tile.def"
gds = "build/olt_tile_eco1/final/olt_tile.gds"

# The ECOs against the routed release 1.2 tile, which only the first changed,
# so the table and the targets are the first ECO's. Only new cells are
# placed, no flop is added or moved, and the clock tree, pins and outline
# stay.
[frozen]
start = "build/olt_tile/final/olt_tile.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the patch's cones take over these cells' loads, so the sweep removes them"
# Cells that the patch removes, written by scripts/eco_frozen.py
except = [
  "_12539_", "_12540_", "_12544_", "_12545_", "_12546_", "_12547_",
  "_12548_", "_12549_", "_12550_", "_12810_", "_13293_", "_13294_",
  "_13371_", "_13375_", "_13376_", "_13379_", "_13380_", "_13381_",
  "_13384_", "_13385_", "_13386_", "_13387_", "_13388_", "_13389_",
  "_13390_", "_13391_", "_13392_", "_13393_", "_13394_", "_13395_",
  "_13396_", "_13397_", "_13398_", "_13399_", "_13400_", "_13401_",
  "_13402_", "_13403_", "_13404_", "_13405_", "_13406_", "_13407_",
  "_13408_", "_13409_", "_13410_", "_13411_", "_13412_", "_13413_",
  "_13414_", "_13415_", "_13416_", "_13417_", "_13418_", "_13419_",
  "_13420_", "_13421_", "_13422_", "_13423_", "_13424_", "_13425_",
  "_13426_", "_13427_", "_13428_", "_13429_", "_13430_", "_13431_",
  "_13432_", "_13433_", "_13434_", "_13435_", "_13436_", "_13437_",
  "_13438_", "_13439_", "_13441_", "_13442_", "_13443_", "_13444_",
  "_13445_", "_13446_", "_13447_", "_13449_", "_13450_", "_13451_",
  "_13452_", "_13453_", "_13454_", "_13455_", "_13456_", "_13457_",
  "_13458_", "_13459_", "_13460_", "_13461_", "_13462_", "_13463_",
  "_13464_", "_13465_", "_13466_", "_13468_", "_13469_", "_13470_",
  "_13471_", "_13472_", "_13473_", "_13474_", "_13475_", "_13476_",
  "_13477_", "_13478_", "_13493_", "_13500_", "_13515_", "_13516_",
  "_13517_", "_13746_", "_13749_", "_14159_", "_14162_", "_14163_",
  "_14164_", "_14199_", "_14204_", "_14207_", "_14208_", "_14209_",
  "_14213_", "_14214_", "_14217_", "_14218_", "_14220_", "_14222_",
  "_14223_", "_14224_", "_14225_", "_14226_", "_14227_", "_14228_",
  "_14229_", "_14230_", "_14231_", "_14232_", "_14233_", "_14234_",
  "_14235_", "_14236_", "_14237_", "_14238_", "_14239_", "_14240_",
  "_14241_", "_14242_", "_14243_", "_14244_", "_14245_", "_14246_",
  "_14247_", "_14248_", "_14249_", "_14250_", "_14251_", "_14252_",
  "_14253_", "_14254_", "_14255_", "_14256_", "_14257_", "_14258_",
  "_14259_", "_14260_", "_14261_", "_14262_", "_14263_", "_14264_",
  "_14265_", "_14266_", "_14267_", "_14268_", "_14269_", "_14270_",
  "_14271_", "_14272_", "_14275_", "_14279_", "_14280_", "_14281_",
  "_14282_", "_14283_", "_14284_", "_14285_", "_14286_", "_14287_",
  "_14288_", "_14289_", "_14290_", "_14291_", "_14292_", "_14293_",
  "_14294_", "_14295_", "_14296_", "_14297_", "_14298_", "_14299_",
  "_14300_", "_14301_", "_14302_", "_14303_", "_14304_", "_14305_",
  "_14306_", "_14307_", "_14308_", "_14309_", "_14310_", "_14311_",
  "_14312_", "_14313_", "_14314_", "_14315_", "_14316_", "_14317_",
  "_14318_", "_14319_", "_14320_", "_14321_", "_14322_", "_14323_",
  "_14324_", "_14325_", "_14326_", "_14528_", "_14990_", "_14991_",
  "_14993_", "_14994_", "_14995_", "_14996_", "_14997_", "_14998_",
  "_14999_", "_15000_", "_15001_", "_15002_", "_15003_", "_15004_",
  "_15005_", "_15006_", "_15007_", "_15008_", "_15009_", "_15010_",
  "_15011_", "_15012_", "_15013_", "_15014_", "_15015_", "_15016_",
  "_15017_", "_15018_", "_15019_", "_15020_", "_15021_", "_15022_",
  "_15023_", "_15024_", "_15025_", "_15026_", "_15027_", "_15028_",
  "_15029_", "_15030_", "_15031_", "_15032_", "_15033_", "_15034_",
  "_15035_", "_15036_", "_15037_", "_15038_", "_15039_", "_15040_",
  "_15041_", "_15042_", "_15043_", "_15044_", "_15045_", "_15775_",
  "_15776_", "_15777_", "_16078_", "_16079_", "_16080_", "_16081_",
  "_16082_", "_16089_", "_16092_", "_16093_", "_16094_", "_16095_",
  "_16096_", "_16242_", "_16397_", "_16398_", "_16399_", "_16400_",
  "_16767_", "_16800_", "_16801_", "_16864_", "_17003_", "_17135_",
  "_17535_", "_17540_", "_17541_", "_17698_", "_17701_", "_17703_",
  "_17768_", "_17966_", "_18212_", "_18213_", "_18214_", "_18362_",
  "_18365_", "_18366_", "_18369_", "_18370_", "_18371_", "_18372_",
  "_18373_", "_18374_", "_18375_", "_18376_", "_18377_", "_18486_",
  "_18523_", "_18581_", "_18684_", "_18685_", "_18695_", "_18700_",
  "_18984_", "_19009_", "_19028_", "_19275_", "_19796_", "_19797_",
  "_19798_", "_19799_", "_19800_", "_19801_", "_19802_", "_19804_",
  "_19806_", "_19807_", "_19808_", "_19812_", "_19813_", "_19814_",
  "_19815_", "_19816_", "_19865_", "_19892_", "_19893_", "_19894_",
  "_19997_", "_20048_", "_20049_", "_20051_", "_20052_", "_20769_",
  "_20771_", "_20772_", "_20773_", "_20904_", "_20945_", "_20946_",
  "_23098_", "_23418_", "_23597_", "_23598_", "_24071_", "_24073_",
  "_24074_", "_24079_", "_24083_", "_24172_", "_24173_", "_24174_",
  "_24180_", "_24181_", "_24182_", "_24183_", "_24184_", "_24185_",
  "_24186_", "_24187_", "_24188_", "_24189_", "_24190_", "_24191_",
  "_24194_", "_24195_", "_24196_", "_24197_", "_24199_", "_24200_",
  "_24201_", "_24203_", "_24204_", "_24205_", "_24208_", "_24209_",
  "_24210_", "_24305_", "_24306_", "_24308_", "_24309_", "_24313_",
  "_24314_", "_24315_", "_24316_", "_24317_", "_24318_", "_24319_",
  "_24320_", "_24321_", "_24323_", "_24324_", "_24326_", "_24333_",
  "_24335_", "_24337_", "_24338_", "_24340_", "_24342_", "_24343_",
  "_24344_", "_24345_", "_24348_", "_24349_", "_24350_", "_24351_",
  "_24353_", "_24354_", "_24355_", "_24356_", "_24357_", "_24359_",
  "_24362_", "_24363_", "_24365_", "_24366_", "_24367_", "_24368_",
  "_24369_", "_24370_", "_24371_", "_24372_", "_24373_", "_24375_",
  "_24376_", "_24377_", "_24388_", "_24389_", "_24390_", "_24392_",
  "_24393_", "_24394_", "_24395_", "_24396_", "_24397_", "_24398_",
  "_24399_", "_24400_", "_24402_", "_24403_", "_24404_", "_24406_",
  "_24408_", "_24409_", "_24410_", "_24411_", "_24412_", "_24413_",
  "_24414_", "_24415_", "_24416_", "_24417_", "_24419_", "_24420_",
  "_24421_", "_24422_", "_24423_", "_24424_", "_24425_", "_24430_",
  "_24432_", "_24434_", "_24435_", "_24436_", "_24438_", "_24439_",
  "_24442_", "_24443_", "_24445_", "_24446_", "_24447_", "_24448_",
  "_24450_", "_24452_", "_24453_", "_24454_", "_24455_", "_24456_",
  "_24457_", "_24459_", "_24460_", "_24461_", "_24463_", "_24464_",
  "_24465_", "_24467_", "_24468_", "_24469_", "_24471_", "_24472_",
  "_24473_", "_24475_", "_24476_", "_24477_", "_24478_", "_24479_",
  "_24486_", "_24487_", "_24488_", "_24489_", "_24490_", "_24492_",
  "_24493_", "_24494_", "_24495_", "_24496_", "_24497_", "_24498_",
  "_24499_", "_24500_", "_24501_", "_24503_", "_24504_", "_24507_",
  "_24508_", "_24509_", "_24510_", "_24512_", "_24513_", "_24514_",
  "_24516_", "_24517_", "_24519_", "_24520_", "_24521_", "_24522_",
  "_24532_", "_24533_", "_24534_", "_24535_", "_24536_", "_24537_",
  "_24538_", "_24539_", "_24540_", "_24542_", "_24543_", "_24546_",
  "_24547_", "_24548_", "_24549_", "_24550_", "_24551_", "_24553_",
  "_24554_", "_24555_", "_24556_", "_24557_", "_24558_", "_24559_",
  "_24560_", "_24561_", "_24562_", "_24575_", "_24576_", "_24578_",
  "_24579_", "_24581_", "_24582_", "_24583_", "_24584_", "_24585_",
  "_24586_", "_24587_", "_24588_", "_24590_", "_24591_", "_24592_",
  "_24594_", "_24595_", "_24596_", "_24597_", "_24598_", "_24599_",
  "_24600_", "_24602_", "_24603_", "_24604_", "_24605_", "_24606_",
  "_24607_", "_24608_", "_24609_", "_24610_", "_24612_", "_24613_",
  "_24615_", "_24616_", "_24617_", "_24618_", "_24619_", "_24620_",
  "_24621_", "_24623_", "_24624_", "_24625_", "_24626_", "_24627_",
  "_24628_", "_24629_", "_24631_", "_24632_", "_24634_", "_24635_",
  "_24636_", "_24637_", "_24639_", "_24640_", "_24641_", "_24642_",
  "_24644_", "_24645_", "_24647_", "_24648_", "_24650_", "_24651_",
  "_24653_", "_24654_", "_24655_", "_24656_", "_24659_", "_24660_",
  "_24661_", "_24662_", "_24663_", "_24664_", "_24666_", "_24667_",
  "_24668_", "_24669_", "_24671_", "_24672_", "_24673_", "_24675_",
  "_24676_", "_24677_", "_24678_", "_24679_", "_24680_", "_24681_",
  "_24682_", "_24683_", "_24684_", "_24685_", "_24686_", "_24687_",
  "_24688_", "_24689_", "_24690_", "_24692_", "_24695_", "_24698_",
  "_24699_", "_24700_", "_24701_", "_24702_", "_24703_", "_24704_",
  "_24705_", "_24706_", "_24707_", "_24708_", "_24709_", "_24710_",
  "_24711_", "_24713_", "_24714_", "_24715_", "_24716_", "_24717_",
  "_24718_", "_24719_", "_24720_", "_24721_", "_24722_", "_24723_",
  "_24724_", "_24725_", "_24726_", "_24727_", "_24728_", "_24729_",
  "_24730_", "_24731_", "_24732_", "_24733_", "_24734_", "_24735_",
  "_24736_", "_24737_", "_24738_", "_24739_", "_24740_", "_24741_",
  "_24742_", "_24743_", "_24744_", "_24745_", "_24746_", "_24747_",
  "_24748_", "_24749_", "_24750_", "_24751_", "_24752_", "_24753_",
  "_24754_", "_24755_", "_24756_", "_24757_", "_24758_", "_24759_",
  "_24760_", "_24761_", "_24762_", "_24763_", "_24764_", "_24765_",
  "_24766_", "_24767_", "_24768_", "_24769_", "_24770_", "_24771_",
  "_24772_", "_24773_", "_24774_", "_24775_", "_24776_", "_24777_",
  "_24778_", "_24779_", "_24780_", "_24781_", "_24782_", "_24783_",
  "_24784_", "_24785_", "_24786_", "_24787_", "_24788_", "_24789_",
  "_24790_", "_24791_", "_24792_", "_24793_", "_24794_", "_24795_",
  "_24796_", "_24797_", "_24798_", "_24799_", "_24800_", "_24801_",
  "_24802_", "_24803_", "_24804_", "_24805_", "_24806_", "_24807_",
  "_24815_", "_24816_", "_24817_", "_24818_", "_24819_", "_24820_",
  "_24821_", "_24822_", "_24823_", "_24824_", "_24825_", "_24826_",
  "_24827_", "_24828_", "_24829_", "_24830_", "_24831_", "_24832_",
  "_24833_", "_24834_", "_24835_", "_24836_", "_24837_", "_24838_",
  "_24839_", "_24840_", "_24841_", "_24842_", "_24843_", "_24844_",
  "_24845_", "_24846_", "_24847_", "_24848_", "_24849_", "_24850_",
  "_24851_", "_24852_", "_24853_", "_24854_", "_24855_", "_24856_",
  "_24857_", "_24858_", "_24859_", "_24860_", "_24861_", "_24862_",
  "_24863_", "_24864_", "_24865_", "_24866_", "_24867_", "_24868_",
  "_24869_", "_24870_", "_24871_", "_24872_", "_24882_", "_24883_",
  "_24884_", "_24885_", "_24886_", "fanout3293", "fanout3294", "fanout3446",
  "fanout4329", "fanout4692", "fanout4693", "fanout4694", "fanout4695", "fanout4723",
  "fanout4725", "fanout4727", "fanout4728", "fanout4741", "rebuffer1138", "rebuffer1214",
  "rebuffer1223", "rebuffer1227", "rebuffer1228", "rebuffer1233", "rebuffer1245", "rebuffer1246",
  "rebuffer1248", "rebuffer1249", "rebuffer1250", "rebuffer1251", "rebuffer1252", "rebuffer1253",
  "rebuffer1255", "rebuffer1275", "rebuffer1280", "rebuffer2863", "rebuffer2868", "rebuffer2870",
  "rebuffer2871", "rebuffer2875", "rebuffer3073", "rebuffer3074", "rebuffer3075", "rebuffer3076",
  "rebuffer3077", "rebuffer3079", "rebuffer3161", "rebuffer3162", "rebuffer3163", "rebuffer3164",
  "rebuffer3165", "rebuffer3166", "rebuffer3640", "rebuffer3647", "rebuffer3649", "rebuffer3650",
  "rebuffer3651", "rebuffer3652", "rebuffer3653", "rebuffer3654", "rebuffer3655", "rebuffer3896",
  "rebuffer3897", "rebuffer3900", "rebuffer3901", "rebuffer3902", "remap4021", "remap4031",
]
# End of the removed cells

# The ECO's own targets, from the patch's size: 963 cells copied from the
# patched netlist, about a quarter more for the buffers and hold cells that
# repair puts on the new cones' nets, at most the patch's size removed from
# the old cones, no start cell moved, and the nets whose pins the patch and
# repair change (about 2,600) with the neighbours that the router takes up
# again
[[goal]]
figure = "cells_added"
max = 1250

[[goal]]
figure = "cells_removed"
max = 963

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

# Modes
[[mode]]
name = "func"
sdc = ["constraints/olt_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olt_tile.sdc"]

# Port budgets at the tile's edge. The top's broadcast and bus registers
# launch the inputs and its return register takes ctl_rdata. The top keeps
# 60% of the period for its clock-to-output and up to 2 mm of buffered wire.
[[timing.port]]
name = ["smp_*", "epoch_*", "ctl_sel", "ctl_we", "ctl_mdl", "ctl_addr*", "ctl_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.285]

[[timing.port]]
name = ["ctl_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.285]

# The reset reaches every flop through the tile's own buffer tree
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.571]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the chains were stitched by release 1.2's layout flow, and the ECO's netlist keeps them"

# Power from the top's workload, through the tile that draws the most in it
# (the fifth), over the steady window from the workload's second to its fourth
# epoch boundary, when every channel tracks. The whole run would also count
# the host's set-up before the traffic, a third of the run, with the tiles
# stopped. make power finds the same window in its own run and fails if it
# differs from this one.
# The top feeds the Metal4 stripes from Metal5 straps 37.8 um apart for each
# net, so each net takes its current at the crossings of its stripes and
# straps, in the tile's own coordinates. The lists are written by
# scripts/power_sources.py from the grids of the top and the tile (make
# power-sources).
[power]
workload = "test=workload"
from_ns = 125635.922
to_ns = 184243.174
sources.VDD = [
  ["Metal4", 55.20, 28.35], ["Metal4", 105.60, 28.35], ["Metal4", 156.00, 28.35], ["Metal4", 206.40, 28.35], ["Metal4", 256.80, 28.35], ["Metal4", 307.20, 28.35],
  ["Metal4", 357.60, 28.35], ["Metal4", 408.00, 28.35], ["Metal4", 458.40, 28.35], ["Metal4", 508.80, 28.35], ["Metal4", 559.20, 28.35], ["Metal4", 609.60, 28.35],
  ["Metal4", 55.20, 66.15], ["Metal4", 105.60, 66.15], ["Metal4", 156.00, 66.15], ["Metal4", 206.40, 66.15], ["Metal4", 256.80, 66.15], ["Metal4", 307.20, 66.15],
  ["Metal4", 357.60, 66.15], ["Metal4", 408.00, 66.15], ["Metal4", 458.40, 66.15], ["Metal4", 508.80, 66.15], ["Metal4", 559.20, 66.15], ["Metal4", 609.60, 66.15],
  ["Metal4", 55.20, 103.95], ["Metal4", 105.60, 103.95], ["Metal4", 156.00, 103.95], ["Metal4", 206.40, 103.95], ["Metal4", 256.80, 103.95], ["Metal4", 307.20, 103.95],
  ["Metal4", 357.60, 103.95], ["Metal4", 408.00, 103.95], ["Metal4", 458.40, 103.95], ["Metal4", 508.80, 103.95], ["Metal4", 559.20, 103.95], ["Metal4", 609.60, 103.95],
  ["Metal4", 55.20, 141.75], ["Metal4", 105.60, 141.75], ["Metal4", 156.00, 141.75], ["Metal4", 206.40, 141.75], ["Metal4", 256.80, 141.75], ["Metal4", 307.20, 141.75],
  ["Metal4", 357.60, 141.75], ["Metal4", 408.00, 141.75], ["Metal4", 458.40, 141.75], ["Metal4", 508.80, 141.75], ["Metal4", 559.20, 141.75], ["Metal4", 609.60, 141.75],
  ["Metal4", 55.20, 179.55], ["Metal4", 105.60, 179.55], ["Metal4", 156.00, 179.55], ["Metal4", 206.40, 179.55], ["Metal4", 256.80, 179.55], ["Metal4", 307.20, 179.55],
  ["Metal4", 357.60, 179.55], ["Metal4", 408.00, 179.55], ["Metal4", 458.40, 179.55], ["Metal4", 508.80, 179.55], ["Metal4", 559.20, 179.55], ["Metal4", 609.60, 179.55],
  ["Metal4", 55.20, 217.35], ["Metal4", 105.60, 217.35], ["Metal4", 156.00, 217.35], ["Metal4", 206.40, 217.35], ["Metal4", 256.80, 217.35], ["Metal4", 307.20, 217.35],
  ["Metal4", 357.60, 217.35], ["Metal4", 408.00, 217.35], ["Metal4", 458.40, 217.35], ["Metal4", 508.80, 217.35], ["Metal4", 559.20, 217.35], ["Metal4", 609.60, 217.35],
  ["Metal4", 55.20, 255.15], ["Metal4", 105.60, 255.15], ["Metal4", 156.00, 255.15], ["Metal4", 206.40, 255.15], ["Metal4", 256.80, 255.15], ["Metal4", 307.20, 255.15],
  ["Metal4", 357.60, 255.15], ["Metal4", 408.00, 255.15], ["Metal4", 458.40, 255.15], ["Metal4", 508.80, 255.15], ["Metal4", 559.20, 255.15], ["Metal4", 609.60, 255.15],
  ["Metal4", 55.20, 292.95], ["Metal4", 105.60, 292.95], ["Metal4", 156.00, 292.95], ["Metal4", 206.40, 292.95], ["Metal4", 256.80, 292.95], ["Metal4", 307.20, 292.95],
  ["Metal4", 357.60, 292.95], ["Metal4", 408.00, 292.95], ["Metal4", 458.40, 292.95], ["Metal4", 508.80, 292.95], ["Metal4", 559.20, 292.95], ["Metal4", 609.60, 292.95],
  ["Metal4", 55.20, 330.75], ["Metal4", 105.60, 330.75], ["Metal4", 156.00, 330.75], ["Metal4", 206.40, 330.75], ["Metal4", 256.80, 330.75], ["Metal4", 307.20, 330.75],
  ["Metal4", 357.60, 330.75], ["Metal4", 408.00, 330.75], ["Metal4", 458.40, 330.75], ["Metal4", 508.80, 330.75], ["Metal4", 559.20, 330.75], ["Metal4", 609.60, 330.75],
  ["Metal4", 55.20, 368.55], ["Metal4", 105.60, 368.55], ["Metal4", 156.00, 368.55], ["Metal4", 206.40, 368.55], ["Metal4", 256.80, 368.55], ["Metal4", 307.20, 368.55],
  ["Metal4", 357.60, 368.55], ["Metal4", 408.00, 368.55], ["Metal4", 458.40, 368.55], ["Metal4", 508.80, 368.55], ["Metal4", 559.20, 368.55], ["Metal4", 609.60, 368.55],
  ["Metal4", 55.20, 406.35], ["Metal4", 105.60, 406.35], ["Metal4", 156.00, 406.35], ["Metal4", 206.40, 406.35], ["Metal4", 256.80, 406.35], ["Metal4", 307.20, 406.35],
  ["Metal4", 357.60, 406.35], ["Metal4", 408.00, 406.35], ["Metal4", 458.40, 406.35], ["Metal4", 508.80, 406.35], ["Metal4", 559.20, 406.35], ["Metal4", 609.60, 406.35],
  ["Metal4", 55.20, 444.15], ["Metal4", 105.60, 444.15], ["Metal4", 156.00, 444.15], ["Metal4", 206.40, 444.15], ["Metal4", 256.80, 444.15], ["Metal4", 307.20, 444.15],
  ["Metal4", 357.60, 444.15], ["Metal4", 408.00, 444.15], ["Metal4", 458.40, 444.15], ["Metal4", 508.80, 444.15], ["Metal4", 559.20, 444.15], ["Metal4", 609.60, 444.15],
  ["Metal4", 55.20, 481.95], ["Metal4", 105.60, 481.95], ["Metal4", 156.00, 481.95], ["Metal4", 206.40, 481.95], ["Metal4", 256.80, 481.95], ["Metal4", 307.20, 481.95],
  ["Metal4", 357.60, 481.95], ["Metal4", 408.00, 481.95], ["Metal4", 458.40, 481.95], ["Metal4", 508.80, 481.95], ["Metal4", 559.20, 481.95], ["Metal4", 609.60, 481.95],
  ["Metal4", 55.20, 519.75], ["Metal4", 105.60, 519.75], ["Metal4", 156.00, 519.75], ["Metal4", 206.40, 519.75], ["Metal4", 256.80, 519.75], ["Metal4", 307.20, 519.75],
  ["Metal4", 357.60, 519.75], ["Metal4", 408.00, 519.75], ["Metal4", 458.40, 519.75], ["Metal4", 508.80, 519.75], ["Metal4", 559.20, 519.75], ["Metal4", 609.60, 519.75],
  ["Metal4", 55.20, 557.55], ["Metal4", 105.60, 557.55], ["Metal4", 156.00, 557.55], ["Metal4", 206.40, 557.55], ["Metal4", 256.80, 557.55], ["Metal4", 307.20, 557.55],
  ["Metal4", 357.60, 557.55], ["Metal4", 408.00, 557.55], ["Metal4", 458.40, 557.55], ["Metal4", 508.80, 557.55], ["Metal4", 559.20, 557.55], ["Metal4", 609.60, 557.55],
  ["Metal4", 55.20, 595.35], ["Metal4", 105.60, 595.35], ["Metal4", 156.00, 595.35], ["Metal4", 206.40, 595.35], ["Metal4", 256.80, 595.35], ["Metal4", 307.20, 595.35],
  ["Metal4", 357.60, 595.35], ["Metal4", 408.00, 595.35], ["Metal4", 458.40, 595.35], ["Metal4", 508.80, 595.35], ["Metal4", 559.20, 595.35], ["Metal4", 609.60, 595.35],
  ["Metal4", 55.20, 633.15], ["Metal4", 105.60, 633.15], ["Metal4", 156.00, 633.15], ["Metal4", 206.40, 633.15], ["Metal4", 256.80, 633.15], ["Metal4", 307.20, 633.15],
  ["Metal4", 357.60, 633.15], ["Metal4", 408.00, 633.15], ["Metal4", 458.40, 633.15], ["Metal4", 508.80, 633.15], ["Metal4", 559.20, 633.15], ["Metal4", 609.60, 633.15],
  ["Metal4", 55.20, 670.95], ["Metal4", 105.60, 670.95], ["Metal4", 156.00, 670.95], ["Metal4", 206.40, 670.95], ["Metal4", 256.80, 670.95], ["Metal4", 307.20, 670.95],
  ["Metal4", 357.60, 670.95], ["Metal4", 408.00, 670.95], ["Metal4", 458.40, 670.95], ["Metal4", 508.80, 670.95], ["Metal4", 559.20, 670.95], ["Metal4", 609.60, 670.95],
  ["Metal4", 55.20, 708.75], ["Metal4", 105.60, 708.75], ["Metal4", 156.00, 708.75], ["Metal4", 206.40, 708.75], ["Metal4", 256.80, 708.75], ["Metal4", 307.20, 708.75],
  ["Metal4", 357.60, 708.75], ["Metal4", 408.00, 708.75], ["Metal4", 458.40, 708.75], ["Metal4", 508.80, 708.75], ["Metal4", 559.20, 708.75], ["Metal4", 609.60, 708.75],
  ["Metal4", 55.20, 746.55], ["Metal4", 105.60, 746.55], ["Metal4", 156.00, 746.55], ["Metal4", 206.40, 746.55], ["Metal4", 256.80, 746.55], ["Metal4", 307.20, 746.55],
  ["Metal4", 357.60, 746.55], ["Metal4", 408.00, 746.55], ["Metal4", 458.40, 746.55], ["Metal4", 508.80, 746.55], ["Metal4", 559.20, 746.55], ["Metal4", 609.60, 746.55],
  ["Metal4", 55.20, 784.35], ["Metal4", 105.60, 784.35], ["Metal4", 156.00, 784.35], ["Metal4", 206.40, 784.35], ["Metal4", 256.80, 784.35], ["Metal4", 307.20, 784.35],
  ["Metal4", 357.60, 784.35], ["Metal4", 408.00, 784.35], ["Metal4", 458.40, 784.35], ["Metal4", 508.80, 784.35], ["Metal4", 559.20, 784.35], ["Metal4", 609.60, 784.35],
  ["Metal4", 55.20, 822.15], ["Metal4", 105.60, 822.15], ["Metal4", 156.00, 822.15], ["Metal4", 206.40, 822.15], ["Metal4", 256.80, 822.15], ["Metal4", 307.20, 822.15],
  ["Metal4", 357.60, 822.15], ["Metal4", 408.00, 822.15], ["Metal4", 458.40, 822.15], ["Metal4", 508.80, 822.15], ["Metal4", 559.20, 822.15], ["Metal4", 609.60, 822.15],
  ["Metal4", 55.20, 859.95], ["Metal4", 105.60, 859.95], ["Metal4", 156.00, 859.95], ["Metal4", 206.40, 859.95], ["Metal4", 256.80, 859.95], ["Metal4", 307.20, 859.95],
  ["Metal4", 357.60, 859.95], ["Metal4", 408.00, 859.95], ["Metal4", 458.40, 859.95], ["Metal4", 508.80, 859.95], ["Metal4", 559.20, 859.95], ["Metal4", 609.60, 859.95],
  ["Metal4", 55.20, 897.75], ["Metal4", 105.60, 897.75], ["Metal4", 156.00, 897.75], ["Metal4", 206.40, 897.75], ["Metal4", 256.80, 897.75], ["Metal4", 307.20, 897.75],
  ["Metal4", 357.60, 897.75], ["Metal4", 408.00, 897.75], ["Metal4", 458.40, 897.75], ["Metal4", 508.80, 897.75], ["Metal4", 559.20, 897.75], ["Metal4", 609.60, 897.75],
]
sources.VSS = [
  ["Metal4", 30.00, 9.45], ["Metal4", 80.40, 9.45], ["Metal4", 130.80, 9.45], ["Metal4", 181.20, 9.45], ["Metal4", 231.60, 9.45], ["Metal4", 282.00, 9.45],
  ["Metal4", 332.40, 9.45], ["Metal4", 382.80, 9.45], ["Metal4", 433.20, 9.45], ["Metal4", 483.60, 9.45], ["Metal4", 534.00, 9.45], ["Metal4", 584.40, 9.45],
  ["Metal4", 634.80, 9.45], ["Metal4", 30.00, 47.25], ["Metal4", 80.40, 47.25], ["Metal4", 130.80, 47.25], ["Metal4", 181.20, 47.25], ["Metal4", 231.60, 47.25],
  ["Metal4", 282.00, 47.25], ["Metal4", 332.40, 47.25], ["Metal4", 382.80, 47.25], ["Metal4", 433.20, 47.25], ["Metal4", 483.60, 47.25], ["Metal4", 534.00, 47.25],
  ["Metal4", 584.40, 47.25], ["Metal4", 634.80, 47.25], ["Metal4", 30.00, 85.05], ["Metal4", 80.40, 85.05], ["Metal4", 130.80, 85.05], ["Metal4", 181.20, 85.05],
  ["Metal4", 231.60, 85.05], ["Metal4", 282.00, 85.05], ["Metal4", 332.40, 85.05], ["Metal4", 382.80, 85.05], ["Metal4", 433.20, 85.05], ["Metal4", 483.60, 85.05],
  ["Metal4", 534.00, 85.05], ["Metal4", 584.40, 85.05], ["Metal4", 634.80, 85.05], ["Metal4", 30.00, 122.85], ["Metal4", 80.40, 122.85], ["Metal4", 130.80, 122.85],
  ["Metal4", 181.20, 122.85], ["Metal4", 231.60, 122.85], ["Metal4", 282.00, 122.85], ["Metal4", 332.40, 122.85], ["Metal4", 382.80, 122.85], ["Metal4", 433.20, 122.85],
  ["Metal4", 483.60, 122.85], ["Metal4", 534.00, 122.85], ["Metal4", 584.40, 122.85], ["Metal4", 634.80, 122.85], ["Metal4", 30.00, 160.65], ["Metal4", 80.40, 160.65],
  ["Metal4", 130.80, 160.65], ["Metal4", 181.20, 160.65], ["Metal4", 231.60, 160.65], ["Metal4", 282.00, 160.65], ["Metal4", 332.40, 160.65], ["Metal4", 382.80, 160.65],
  ["Metal4", 433.20, 160.65], ["Metal4", 483.60, 160.65], ["Metal4", 534.00, 160.65], ["Metal4", 584.40, 160.65], ["Metal4", 634.80, 160.65], ["Metal4", 30.00, 198.45],
  ["Metal4", 80.40, 198.45], ["Metal4", 130.80, 198.45], ["Metal4", 181.20, 198.45], ["Metal4", 231.60, 198.45], ["Metal4", 282.00, 198.45], ["Metal4", 332.40, 198.45],
  ["Metal4", 382.80, 198.45], ["Metal4", 433.20, 198.45], ["Metal4", 483.60, 198.45], ["Metal4", 534.00, 198.45], ["Metal4", 584.40, 198.45], ["Metal4", 634.80, 198.45],
  ["Metal4", 30.00, 236.25], ["Metal4", 80.40, 236.25], ["Metal4", 130.80, 236.25], ["Metal4", 181.20, 236.25], ["Metal4", 231.60, 236.25], ["Metal4", 282.00, 236.25],
  ["Metal4", 332.40, 236.25], ["Metal4", 382.80, 236.25], ["Metal4", 433.20, 236.25], ["Metal4", 483.60, 236.25], ["Metal4", 534.00, 236.25], ["Metal4", 584.40, 236.25],
  ["Metal4", 634.80, 236.25], ["Metal4", 30.00, 274.05], ["Metal4", 80.40, 274.05], ["Metal4", 130.80, 274.05], ["Metal4", 181.20, 274.05], ["Metal4", 231.60, 274.05],
  ["Metal4", 282.00, 274.05], ["Metal4", 332.40, 274.05], ["Metal4", 382.80, 274.05], ["Metal4", 433.20, 274.05], ["Metal4", 483.60, 274.05], ["Metal4", 534.00, 274.05],
  ["Metal4", 584.40, 274.05], ["Metal4", 634.80, 274.05], ["Metal4", 30.00, 311.85], ["Metal4", 80.40, 311.85], ["Metal4", 130.80, 311.85], ["Metal4", 181.20, 311.85],
  ["Metal4", 231.60, 311.85], ["Metal4", 282.00, 311.85], ["Metal4", 332.40, 311.85], ["Metal4", 382.80, 311.85], ["Metal4", 433.20, 311.85], ["Metal4", 483.60, 311.85],
  ["Metal4", 534.00, 311.85], ["Metal4", 584.40, 311.85], ["Metal4", 634.80, 311.85], ["Metal4", 30.00, 349.65], ["Metal4", 80.40, 349.65], ["Metal4", 130.80, 349.65],
  ["Metal4", 181.20, 349.65], ["Metal4", 231.60, 349.65], ["Metal4", 282.00, 349.65], ["Metal4", 332.40, 349.65], ["Metal4", 382.80, 349.65], ["Metal4", 433.20, 349.65],
  ["Metal4", 483.60, 349.65], ["Metal4", 534.00, 349.65], ["Metal4", 584.40, 349.65], ["Metal4", 634.80, 349.65], ["Metal4", 30.00, 387.45], ["Metal4", 80.40, 387.45],
  ["Metal4", 130.80, 387.45], ["Metal4", 181.20, 387.45], ["Metal4", 231.60, 387.45], ["Metal4", 282.00, 387.45], ["Metal4", 332.40, 387.45], ["Metal4", 382.80, 387.45],
  ["Metal4", 433.20, 387.45], ["Metal4", 483.60, 387.45], ["Metal4", 534.00, 387.45], ["Metal4", 584.40, 387.45], ["Metal4", 634.80, 387.45], ["Metal4", 30.00, 425.25],
  ["Metal4", 80.40, 425.25], ["Metal4", 130.80, 425.25], ["Metal4", 181.20, 425.25], ["Metal4", 231.60, 425.25], ["Metal4", 282.00, 425.25], ["Metal4", 332.40, 425.25],
  ["Metal4", 382.80, 425.25], ["Metal4", 433.20, 425.25], ["Metal4", 483.60, 425.25], ["Metal4", 534.00, 425.25], ["Metal4", 584.40, 425.25], ["Metal4", 634.80, 425.25],
  ["Metal4", 30.00, 463.05], ["Metal4", 80.40, 463.05], ["Metal4", 130.80, 463.05], ["Metal4", 181.20, 463.05], ["Metal4", 231.60, 463.05], ["Metal4", 282.00, 463.05],
  ["Metal4", 332.40, 463.05], ["Metal4", 382.80, 463.05], ["Metal4", 433.20, 463.05], ["Metal4", 483.60, 463.05], ["Metal4", 534.00, 463.05], ["Metal4", 584.40, 463.05],
  ["Metal4", 634.80, 463.05], ["Metal4", 30.00, 500.85], ["Metal4", 80.40, 500.85], ["Metal4", 130.80, 500.85], ["Metal4", 181.20, 500.85], ["Metal4", 231.60, 500.85],
  ["Metal4", 282.00, 500.85], ["Metal4", 332.40, 500.85], ["Metal4", 382.80, 500.85], ["Metal4", 433.20, 500.85], ["Metal4", 483.60, 500.85], ["Metal4", 534.00, 500.85],
  ["Metal4", 584.40, 500.85], ["Metal4", 634.80, 500.85], ["Metal4", 30.00, 538.65], ["Metal4", 80.40, 538.65], ["Metal4", 130.80, 538.65], ["Metal4", 181.20, 538.65],
  ["Metal4", 231.60, 538.65], ["Metal4", 282.00, 538.65], ["Metal4", 332.40, 538.65], ["Metal4", 382.80, 538.65], ["Metal4", 433.20, 538.65], ["Metal4", 483.60, 538.65],
  ["Metal4", 534.00, 538.65], ["Metal4", 584.40, 538.65], ["Metal4", 634.80, 538.65], ["Metal4", 30.00, 576.45], ["Metal4", 80.40, 576.45], ["Metal4", 130.80, 576.45],
  ["Metal4", 181.20, 576.45], ["Metal4", 231.60, 576.45], ["Metal4", 282.00, 576.45], ["Metal4", 332.40, 576.45], ["Metal4", 382.80, 576.45], ["Metal4", 433.20, 576.45],
  ["Metal4", 483.60, 576.45], ["Metal4", 534.00, 576.45], ["Metal4", 584.40, 576.45], ["Metal4", 634.80, 576.45], ["Metal4", 30.00, 614.25], ["Metal4", 80.40, 614.25],
  ["Metal4", 130.80, 614.25], ["Metal4", 181.20, 614.25], ["Metal4", 231.60, 614.25], ["Metal4", 282.00, 614.25], ["Metal4", 332.40, 614.25], ["Metal4", 382.80, 614.25],
  ["Metal4", 433.20, 614.25], ["Metal4", 483.60, 614.25], ["Metal4", 534.00, 614.25], ["Metal4", 584.40, 614.25], ["Metal4", 634.80, 614.25], ["Metal4", 30.00, 652.05],
  ["Metal4", 80.40, 652.05], ["Metal4", 130.80, 652.05], ["Metal4", 181.20, 652.05], ["Metal4", 231.60, 652.05], ["Metal4", 282.00, 652.05], ["Metal4", 332.40, 652.05],
  ["Metal4", 382.80, 652.05], ["Metal4", 433.20, 652.05], ["Metal4", 483.60, 652.05], ["Metal4", 534.00, 652.05], ["Metal4", 584.40, 652.05], ["Metal4", 634.80, 652.05],
  ["Metal4", 30.00, 689.85], ["Metal4", 80.40, 689.85], ["Metal4", 130.80, 689.85], ["Metal4", 181.20, 689.85], ["Metal4", 231.60, 689.85], ["Metal4", 282.00, 689.85],
  ["Metal4", 332.40, 689.85], ["Metal4", 382.80, 689.85], ["Metal4", 433.20, 689.85], ["Metal4", 483.60, 689.85], ["Metal4", 534.00, 689.85], ["Metal4", 584.40, 689.85],
  ["Metal4", 634.80, 689.85], ["Metal4", 30.00, 727.65], ["Metal4", 80.40, 727.65], ["Metal4", 130.80, 727.65], ["Metal4", 181.20, 727.65], ["Metal4", 231.60, 727.65],
  ["Metal4", 282.00, 727.65], ["Metal4", 332.40, 727.65], ["Metal4", 382.80, 727.65], ["Metal4", 433.20, 727.65], ["Metal4", 483.60, 727.65], ["Metal4", 534.00, 727.65],
  ["Metal4", 584.40, 727.65], ["Metal4", 634.80, 727.65], ["Metal4", 30.00, 765.45], ["Metal4", 80.40, 765.45], ["Metal4", 130.80, 765.45], ["Metal4", 181.20, 765.45],
  ["Metal4", 231.60, 765.45], ["Metal4", 282.00, 765.45], ["Metal4", 332.40, 765.45], ["Metal4", 382.80, 765.45], ["Metal4", 433.20, 765.45], ["Metal4", 483.60, 765.45],
  ["Metal4", 534.00, 765.45], ["Metal4", 584.40, 765.45], ["Metal4", 634.80, 765.45], ["Metal4", 30.00, 803.25], ["Metal4", 80.40, 803.25], ["Metal4", 130.80, 803.25],
  ["Metal4", 181.20, 803.25], ["Metal4", 231.60, 803.25], ["Metal4", 282.00, 803.25], ["Metal4", 332.40, 803.25], ["Metal4", 382.80, 803.25], ["Metal4", 433.20, 803.25],
  ["Metal4", 483.60, 803.25], ["Metal4", 534.00, 803.25], ["Metal4", 584.40, 803.25], ["Metal4", 634.80, 803.25], ["Metal4", 30.00, 841.05], ["Metal4", 80.40, 841.05],
  ["Metal4", 130.80, 841.05], ["Metal4", 181.20, 841.05], ["Metal4", 231.60, 841.05], ["Metal4", 282.00, 841.05], ["Metal4", 332.40, 841.05], ["Metal4", 382.80, 841.05],
  ["Metal4", 433.20, 841.05], ["Metal4", 483.60, 841.05], ["Metal4", 534.00, 841.05], ["Metal4", 584.40, 841.05], ["Metal4", 634.80, 841.05], ["Metal4", 30.00, 878.85],
  ["Metal4", 80.40, 878.85], ["Metal4", 130.80, 878.85], ["Metal4", 181.20, 878.85], ["Metal4", 231.60, 878.85], ["Metal4", 282.00, 878.85], ["Metal4", 332.40, 878.85],
  ["Metal4", 382.80, 878.85], ["Metal4", 433.20, 878.85], ["Metal4", 483.60, 878.85], ["Metal4", 534.00, 878.85], ["Metal4", 584.40, 878.85], ["Metal4", 634.80, 878.85],
  ["Metal4", 30.00, 916.65], ["Metal4", 80.40, 916.65], ["Metal4", 130.80, 916.65], ["Metal4", 181.20, 916.65], ["Metal4", 231.60, 916.65], ["Metal4", 282.00, 916.65],
  ["Metal4", 332.40, 916.65], ["Metal4", 382.80, 916.65], ["Metal4", 433.20, 916.65], ["Metal4", 483.60, 916.65], ["Metal4", 534.00, 916.65], ["Metal4", 584.40, 916.65],
  ["Metal4", 634.80, 916.65],
]

# Memories of the top, which the testbench simulates around the tile
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
