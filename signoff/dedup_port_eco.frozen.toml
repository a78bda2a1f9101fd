# Written by scripts/eco_frozen_except.py from the ECO stage's cell records (make eco-frozen).
# 135 cells of the old cones removed, 3 registers and clock gates added to the clock tree or moved in it.
[frozen]
except = [
    "_43712_",
    "_43713_",
    "_43714_",
    "_43715_",
    "_43716_",
    "_43717_",
    "_43718_",
    "_43719_",
    "_43720_",
    "_43721_",
    "_43722_",
    "_43723_",
    "_43724_",
    "_43725_",
    "_43726_",
    "_43727_",
    "_43728_",
    "_43729_",
    "_43730_",
    "_43731_",
    "_43732_",
    "_43733_",
    "_43734_",
    "_43735_",
    "_43736_",
    "_43737_",
    "_43738_",
    "_43739_",
    "_43740_",
    "_43741_",
    "_43742_",
    "_43743_",
    "_43744_",
    "fanout4888",
    "hold10703",
    "hold10704",
    "hold10705",
    "hold10706",
    "hold10707",
    "hold10708",
    "hold10709",
    "hold10710",
    "hold10711",
    "hold10712",
    "hold10713",
    "hold10714",
    "hold10715",
    "hold10716",
    "hold10717",
    "hold10718",
    "hold10719",
    "hold10720",
    "hold10721",
    "hold10722",
    "hold10723",
    "hold10724",
    "hold10725",
    "hold10726",
    "hold10727",
    "hold10728",
    "hold10729",
    "hold10730",
    "hold10731",
    "hold10732",
    "hold10733",
    "hold10734",
    "hold10735",
    "hold10736",
    "hold10737",
    "hold10738",
    "hold10739",
    "hold10740",
    "hold10741",
    "hold10742",
    "hold10743",
    "hold10744",
    "hold10745",
    "hold10746",
    "hold10747",
    "hold10748",
    "hold10749",
    "hold10750",
    "hold10751",
    "hold10752",
    "hold10753",
    "hold10754",
    "hold10755",
    "hold10756",
    "hold10757",
    "hold10758",
    "hold10759",
    "hold10760",
    "hold10761",
    "hold10762",
    "hold10763",
    "hold10764",
    "hold10765",
    "hold10766",
    "hold10767",
    "hold10768",
    "hold10769",
    "hold10770",
    "hold10771",
    "hold10772",
    "hold10773",
    "hold10777",
    "hold10778",
    "hold10779",
    "hold10783",
    "hold10784",
    "hold10785",
    "hold10786",
    "hold10787",
    "hold10788",
    "hold10789",
    "hold10790",
    "hold10791",
    "hold10792",
    "hold10793",
    "hold10794",
    "hold10795",
    "hold10796",
    "hold10797",
    "hold10798",
    "hold10799",
    "hold10800",
    "hold10801",
    "hold10802",
    "hold10803",
    "hold10804",
    "hold10805",
    "hold10806",
    "hold10807",
    "hold10808",
    "hold10809",
    "u_registers.u_config_sync.g_kept_return.return_skip_q$_SDFFE_PP1P_",
    "u_registers.u_config_sync.g_kept_return.u_destination_request_sync.stage1_q$_SDFF_PP1_",
    "u_registers.u_config_sync.g_kept_return.u_destination_request_sync.stage2_q$_DFF_P_",
]
