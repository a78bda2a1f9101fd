# Written by scripts/eco_frozen_except.py from the ECO stage's cell records (make eco-frozen).
# 221 cells of the old cones removed, 8 registers and clock gates added to the clock tree or moved in it.
[frozen]
except = [
    "_51794_",
    "_51795_",
    "_51796_",
    "_51797_",
    "_51798_",
    "_51799_",
    "_51800_",
    "_51801_",
    "_51802_",
    "_51803_",
    "_51804_",
    "_51805_",
    "_51806_",
    "_51807_",
    "_51808_",
    "_51809_",
    "_51810_",
    "_51811_",
    "_51812_",
    "_51813_",
    "_51814_",
    "_51815_",
    "_51816_",
    "_51817_",
    "_51818_",
    "_51819_",
    "_51820_",
    "_51821_",
    "_51822_",
    "_51823_",
    "_51824_",
    "_51825_",
    "_51826_",
    "_51827_",
    "_51828_",
    "_51829_",
    "_51830_",
    "_51831_",
    "_51832_",
    "_51833_",
    "_51834_",
    "_51835_",
    "_51836_",
    "_51837_",
    "_51838_",
    "_51839_",
    "_51840_",
    "_51841_",
    "_51842_",
    "_51843_",
    "_51844_",
    "_51845_",
    "_51846_",
    "_51847_",
    "_51848_",
    "_51849_",
    "_51850_",
    "_51851_",
    "_51852_",
    "_51853_",
    "_51854_",
    "_51855_",
    "_51856_",
    "_51857_",
    "_51858_",
    "_51859_",
    "_51860_",
    "_51861_",
    "_51862_",
    "_51863_",
    "hold54681",
    "hold54683",
    "hold54684",
    "hold54686",
    "hold54689",
    "hold54690",
    "hold54697",
    "hold54699",
    "hold54700",
    "hold54702",
    "hold54703",
    "hold54707",
    "hold54708",
    "hold54709",
    "hold54710",
    "hold54711",
    "hold54713",
    "hold54714",
    "hold54715",
    "hold54716",
    "hold54717",
    "hold54718",
    "hold54719",
    "hold54720",
    "hold54722",
    "hold54723",
    "hold54725",
    "hold54726",
    "hold54728",
    "hold54729",
    "hold54730",
    "hold54731",
    "hold54732",
    "hold54733",
    "hold54734",
    "hold54735",
    "hold54736",
    "hold54737",
    "hold54738",
    "hold54739",
    "hold54740",
    "hold54741",
    "hold54742",
    "hold54743",
    "hold54744",
    "hold54745",
    "hold54747",
    "hold54749",
    "hold54751",
    "hold54752",
    "hold54753",
    "hold54754",
    "hold54755",
    "hold54758",
    "hold54759",
    "hold54760",
    "hold54761",
    "hold54762",
    "hold54763",
    "hold54764",
    "hold54765",
    "hold54766",
    "hold54767",
    "hold54768",
    "hold54769",
    "hold54770",
    "hold54772",
    "hold54777",
    "hold54780",
    "hold54781",
    "hold54805",
    "hold54808",
    "hold54812",
    "hold54821",
    "hold54822",
    "hold54823",
    "hold54829",
    "hold54832",
    "hold54834",
    "hold54835",
    "hold54838",
    "hold54839",
    "hold54841",
    "hold54842",
    "hold54844",
    "hold54845",
    "hold54846",
    "hold54848",
    "hold54849",
    "hold54851",
    "hold54852",
    "hold54853",
    "hold54854",
    "hold54856",
    "hold54858",
    "hold54859",
    "hold54862",
    "hold54864",
    "hold54866",
    "hold54867",
    "hold54868",
    "hold54869",
    "hold54871",
    "hold54873",
    "hold54874",
    "hold54878",
    "hold54881",
    "hold54884",
    "hold54887",
    "hold54888",
    "hold54890",
    "hold54892",
    "hold54894",
    "hold54895",
    "hold54899",
    "hold54904",
    "hold54906",
    "hold54907",
    "hold54908",
    "hold55081",
    "hold55082",
    "hold55087",
    "hold55089",
    "hold55092",
    "hold55094",
    "hold55096",
    "hold55101",
    "hold55102",
    "hold55103",
    "hold55105",
    "hold55106",
    "hold55108",
    "hold55109",
    "hold55110",
    "hold55111",
    "hold55117",
    "hold55118",
    "hold55120",
    "hold55129",
    "hold55131",
    "hold55132",
    "hold55140",
    "hold55144",
    "hold55145",
    "hold55146",
    "rebuffer13413",
    "rebuffer13414",
    "rebuffer13415",
    "rebuffer13416",
    "rebuffer13417",
    "rebuffer13418",
    "eco_clock_gate_0",
    "u_registers.u_crossing.g_kept_return.return_skip_q$_SDFFE_PP1P_",
    "u_registers.u_crossing.g_kept_return.u_destination_request_sync.stage1_q$_DFF_P_",
    "u_registers.u_crossing.g_kept_return.u_destination_request_sync.stage2_q$_DFF_P_",
    "u_registers.u_crossing.source_return[65]$_SDFFE_PP0P_",
    "u_registers.u_crossing.source_return[66]$_SDFFE_PP0P_",
    "u_registers.u_crossing.source_return[67]$_SDFFE_PP0P_",
    "u_registers.u_crossing.source_return[68]$_SDFFE_PP0P_",
]
