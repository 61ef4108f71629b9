# revisions 1.0 to 1.2, which never read s_apb_penable
[[allow]]
what = "unread_input"
names = ["s_apb_penable"]
reason = "a transfer is decoded from s_apb_psel in its setup cycle, and s_apb_pready is registered, so it is first seen in the access cycle"
