# written by flow/eco/frozen_except.py from build/rsq_probe/eco/final.def: base cells that the
# late change removed (logic left without loads) or moved, and its new flip-flops
[frozen]
except = [
    "_17324_",
    "_17346_",
    "_17881_",
    "_17902_",
    "_17903_",
    "_17904_",
    "_17905_",
    "_17906_",
    "_17907_",
    "_17908_",
    "_17909_",
    "_17910_",
    "_17911_",
    "_17918_",
    "_17919_",
    "_17920_",
    "_17921_",
    "_17922_",
    "_17923_",
    "_17924_",
    "_17926_",
    "_17928_",
    "_17937_",
    "_17938_",
    "_17953_",
    "_17973_",
    "_17975_",
    "_17976_",
    "_17977_",
    "_17978_",
    "_17979_",
    "_17980_",
    "_17981_",
    "_17982_",
    "_17983_",
    "_17984_",
    "_17992_",
    "_17993_",
    "_18004_",
    "_18006_",
    "_18009_",
    "_18010_",
    "_18011_",
    "_18012_",
    "_18013_",
    "_18014_",
    "_18015_",
    "_18016_",
    "_18017_",
    "_18018_",
    "_18019_",
    "_18033_",
    "_18050_",
    "_18473_",
    "_18478_",
    "_18479_",
    "_18482_",
    "_18483_",
    "_18484_",
    "_18485_",
    "_18486_",
    "_18498_",
    "_18499_",
    "_18501_",
    "_18502_",
    "_18512_",
    "_18513_",
    "_18514_",
    "_18519_",
    "_18520_",
    "_18521_",
    "_18526_",
    "_18527_",
    "_18528_",
    "_18533_",
    "_18534_",
    "_18535_",
    "_18540_",
    "_18541_",
    "_18542_",
    "_18547_",
    "_18548_",
    "_18549_",
    "_18555_",
    "_18556_",
    "_18561_",
    "_18562_",
    "_18563_",
    "_18824_",
    "_18826_",
    "_18827_",
    "_18828_",
    "_18829_",
    "_18830_",
    "_18831_",
    "_18833_",
    "_18834_",
    "_19358_",
    "_19359_",
    "_19360_",
    "_19369_",
    "_19374_",
    "_19375_",
    "_19376_",
    "_19382_",
    "_19383_",
    "_20853_",
    "_21099_",
    "_21417_",
    "_24215_",
    "_24216_",
    "_24217_",
    "_24218_",
    "_24219_",
    "_24224_",
    "_24226_",
    "_24227_",
    "_24229_",
    "_24231_",
    "_24233_",
    "_24235_",
    "_24236_",
    "_24237_",
    "_24238_",
    "_24239_",
    "_24240_",
    "_24241_",
    "_24242_",
    "_24244_",
    "_24245_",
    "_24247_",
    "_24249_",
    "_24251_",
    "_24262_",
    "_24263_",
    "_24264_",
    "_24265_",
    "_24266_",
    "_24267_",
    "_24271_",
    "_24277_",
    "_24345_",
    "_24360_",
    "_24361_",
    "_24362_",
    "_24363_",
    "_24368_",
    "_24372_",
    "_24376_",
    "_24419_",
    "_24420_",
    "_24466_",
    "_24467_",
    "_24489_",
    "_24514_",
    "_24515_",
    "_24516_",
    "_24518_",
    "_24519_",
    "_24520_",
    "_24521_",
    "_24522_",
    "_24523_",
    "_24524_",
    "_24525_",
    "_24531_",
    "_24532_",
    "_24533_",
    "_24534_",
    "_24547_",
    "_24548_",
    "_24549_",
    "_24550_",
    "_24551_",
    "_24555_",
    "_24556_",
    "_24565_",
    "_24566_",
    "_24567_",
    "_24568_",
    "_24569_",
    "_24570_",
    "_24571_",
    "_24572_",
    "_24573_",
    "_24582_",
    "_24583_",
    "_24586_",
    "_24587_",
    "_24588_",
    "_24589_",
    "_24591_",
    "_24592_",
    "_24593_",
    "_24594_",
    "_24595_",
    "_24596_",
    "_24597_",
    "_24600_",
    "_24601_",
    "_24602_",
    "_24603_",
    "_24604_",
    "_24605_",
    "_24606_",
    "_24607_",
    "_24608_",
    "_24609_",
    "_24610_",
    "_24611_",
    "_24612_",
    "_24613_",
    "_24614_",
    "_24615_",
    "_24616_",
    "_24617_",
    "_24618_",
    "_24619_",
    "_24620_",
    "_24621_",
    "_24622_",
    "_24624_",
    "_24625_",
    "_24627_",
    "_24628_",
    "_24629_",
    "_24630_",
    "_24631_",
    "_24632_",
    "_24633_",
    "_24634_",
    "_24635_",
    "_24636_",
    "_24637_",
    "_24638_",
    "_24639_",
    "_24640_",
    "_24641_",
    "_24642_",
    "_24643_",
    "_24644_",
    "_24645_",
    "_24646_",
    "_24647_",
    "_24648_",
    "_24649_",
    "_24650_",
    "_24651_",
    "_24653_",
    "_24654_",
    "_24655_",
    "_24656_",
    "_24657_",
    "_24658_",
    "_24659_",
    "_24660_",
    "_24661_",
    "_24662_",
    "_24663_",
    "_24664_",
    "_24665_",
    "_24666_",
    "_24667_",
    "_24668_",
    "_24669_",
    "_24670_",
    "_24738_",
    "_24739_",
    "_24740_",
    "_24742_",
    "_24743_",
    "_24744_",
    "_24745_",
    "_24746_",
    "_24747_",
    "_24748_",
    "_24749_",
    "_24750_",
    "_24751_",
    "_24752_",
    "_24753_",
    "_24755_",
    "_24756_",
    "_24757_",
    "_24758_",
    "_24759_",
    "_24760_",
    "_24761_",
    "_24762_",
    "_24763_",
    "_24765_",
    "_24766_",
    "_24768_",
    "_24769_",
    "_24770_",
    "_24771_",
    "_24772_",
    "_24778_",
    "_24789_",
    "_24792_",
    "_24793_",
    "_24794_",
    "_24795_",
    "_24796_",
    "_24797_",
    "_24798_",
    "_24799_",
    "_24800_",
    "_24801_",
    "_24802_",
    "_24803_",
    "_24804_",
    "_24805_",
    "_24806_",
    "_24808_",
    "_24809_",
    "_24810_",
    "_24812_",
    "_24813_",
    "_24814_",
    "_24816_",
    "_24824_",
    "_24828_",
    "_24909_",
    "_24992_",
    "_24998_",
    "clkgate_enable5317",
    "clkgate_enable5323",
    "clkgate_enable5327",
    "hold12233",
    "hold12412",
    "input2931",
    "r3_line[5]$_DFF_P_",
    "rebuffer1439",
    "rebuffer1452",
    "rebuffer1476",
    "rebuffer2351",
    "rebuffer277",
    "rebuffer2783",
    "rebuffer4930",
    "rebuffer4934",
    "rebuffer4974",
    "rebuffer4979",
    "rebuffer4993",
    "rebuffer5104",
    "rebuffer5107",
    "rebuffer540",
    "rebuffer5401",
    "rebuffer5402",
    "rebuffer5403",
    "rebuffer5404",
    "rebuffer5405",
    "rebuffer5406",
    "rebuffer5410",
    "rebuffer5413",
    "rebuffer5414",
    "remap5437",
    "remap5476",
    "remap5477",
    "remap5478",
    "remap5479",
    "remap5480",
    "remap5481",
    "remap5482",
    "remap5483",
    "remap5503",
    "remap5504",
    "remap5505",
    "remap5506",
    "remap5521",
    "remap5522",
    "remap5546",
    "remap5550",
    "u_hit_select/_330_",
    "u_hit_select/_357_",
    "u_hit_select/_367_",
    "u_hit_select/_368_",
    "u_hit_select/_369_",
    "u_hit_select/_370_",
    "u_hit_select/_371_",
    "u_hit_select/_372_",
    "u_input_buffer.g_entry[2].data_q[170]$_DFF_P_",
    "u_input_buffer.g_entry[2].data_q[2]$_DFF_P_",
    "u_input_buffer.g_entry[2].data_q[371]$_DFF_P_",
    "u_input_buffer.g_entry[2].line_q[23]$_DFF_P_",
    "u_input_buffer.read_pointer[0]$_DFFE_PP_",
    "u_update.pipe_set[6]$_DFFE_PP_",
    "u_wait_queue.g_entry[0].line_q[1]$_DFF_P_",
    "u_wait_queue.g_entry[1].data_q[132]$_DFF_P_",
    "u_wait_queue.g_entry[1].line_q[1]$_DFF_P_",
    "u_wait_queue.g_entry[1].line_q[2]$_DFF_P_",
    "u_wait_queue.g_entry[3].data_q[76]$_DFF_P_",
    "u_wait_queue.g_entry[3].data_q[83]$_DFF_P_",
    "u_wait_queue.g_entry[3].line_q[1]$_DFF_P_",
    "u_wait_queue.same_line[0][0]$_DFFE_PP_",
    "u_wait_queue.same_line[1][1]$_DFFE_PP_",
    "u_wait_queue.same_line[2][2]$_DFFE_PP_",
    "u_wait_queue.same_line[3][3]$_DFFE_PP_",
]
