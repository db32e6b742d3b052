set block [ord::get_db_block]
set die [odb::Rect]
$die init 0 0 75600 119880
$block setDieArea $die
