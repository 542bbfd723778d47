# Lane stage registers

# Each balanced stage by the names of the registers that end it. Lane
# registers carry their stage number as a suffix; the multipliers' pipeline
# registers, the feed words and the channel registers are named in full.
set lane_stages {
    2  {{^u_feed_\d/(even_word|odd_word)\M}}
    3  {{u_lane_\d/[A-Za-z_]+_3\M}}
    4  {{u_lane_\d/[A-Za-z_]+_4\M}}
    5  {{u_lane_\d/[A-Za-z_]+_5\M} {u_lane_\d/g_multiplier.*u_mult/partial_(sum|carry)\M}}
    6  {{u_lane_\d/[A-Za-z_]+_6\M} {u_lane_\d/g_multiplier.*u_mult/product\M}}
    7  {{u_lane_\d/[A-Za-z_]+_7\M}}
    8  {{u_lane_\d/[A-Za-z_]+_8\M}}
    9  {{u_lane_\d/result_(low|high|valid|peak)\M}}
    10 {{^u_channel_\d/write_data\M}}
}
set lane_spread_limit 90.0
