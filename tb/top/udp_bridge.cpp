// UDP socket of the bridge host, called through DPI-C
#include <arpa/inet.h>
#include <errno.h>
#include <netinet/in.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <time.h>
#include <unistd.h>

#include <deque>
#include <string>
#include <vector>

namespace {

const uint16_t REGISTER_MAGIC = 0x4748;
const uint16_t RESULT_MAGIC   = 0x4752;
const char     STOP_WORD[]    = "gisors-e2e stop";
const char     FAULTS_WORD[]  = "gisors-e2e faults on";

enum Direction { TO_DEVICE = 0, TO_HOST = 1 };
const char *const DIRECTION_NAMES[2] = {"to_device", "to_host"};

// Every host socket reaches the device from the one source IP and port of the
// RGMII host model, so the device's replay rule would mix their tags. We give
// each new (socket, tag) pair a fresh device tag and a resend the same one.
struct TagEntry {
  sockaddr_in peer;
  uint16_t    host_tag;
  int         kind;
  bool        used;
};

struct Datagram {
  std::vector<uint8_t> bytes;
  sockaddr_in          peer;
  long                 number;
  double               due_ms;
  int                  kind;
};

// Kinds of datagram that a schedule can aim at. An answer takes the kind of
// the request it answers.
enum Kind {
  PAGE_WRITE, PAGE_READ, PROGRAM, ERASE, WRITE_ENABLE, FLASH_READ, FLASH_COMMAND, LENGTH, FLASH_STATUS,
  REBOOT, SWAP, READ, READ_CLEAR, CLEAR, COMMAND, CORE_READ, CORE_WRITE, SHELL_READ, SHELL_WRITE, RESULT,
  OTHER, KINDS
};
const char *const KIND_NAMES[KINDS] = {
  "page_write", "page_read", "program", "erase", "write_enable", "flash_read", "flash_command", "length",
  "flash_status", "reboot", "swap", "read", "read_clear", "clear", "command", "core_read", "core_write",
  "shell_read", "shell_write", "result", "other"};
const uint32_t EVERY_KIND = (1u << KINDS) - 1;

enum Action { LOSS, DUPLICATE, LATE_WRITES, LATE_ANSWERED, LATE_RESULTS, ACTIONS };
const char *const ACTION_NAMES[ACTIONS] = {"loss", "duplicate", "late_writes", "late_answered", "late_results"};

// One fault aimed at the n-th datagram of a kind in one direction. A late
// copy is held until `after` newer writes have gone to the device after its
// original (each request counted once, however often it is sent) or `after`
// result packets have gone to the host, and then goes to the device right
// behind them. With late_answered it waits on until the last of those writes
// has been answered, so that it reaches a flash controller that is idle again.
struct Event {
  int  direction;
  int  kind;
  long occurrence;
  int  action;
  long after;
  long seen;
  bool done;
};

struct LateCopy {
  Datagram datagram;
  int      action;
  long     left;
  bool     armed;
  int      answer_tag;
};

struct Rates {
  double loss         = 0.0;
  double duplicate    = 0.0;
  double delay        = 0.0;
  double reorder      = 0.0;
  double delay_min_ms = 20.0;
  double delay_max_ms = 200.0;
  double hold_ms      = 1000.0;
  uint32_t aim        = EVERY_KIND;
  uint32_t spare      = 0;
};

int         socket_fd = -1;
uint8_t     received[65536];
uint8_t     outgoing[65536];
TagEntry    by_device_tag[65536];
uint16_t    next_device_tag = 1;
sockaddr_in last_peer;
sockaddr_in result_peer;
bool        have_peer   = false;
bool        have_result = false;
char        note[256];

// fault schedule
bool                 scheduled = false;
bool                 faults_on = false;
uint64_t             fault_seed = 0;
Rates                rates[2];
long                 counted[2];
FILE                *fault_log = nullptr;
double               sim_ns    = 0.0;
std::deque<Datagram> ready;
std::deque<Datagram> delayed[2];
std::deque<Datagram> held[2];
std::vector<Event>   events;
std::vector<LateCopy> late_copies;

bool same_peer(const sockaddr_in &a, const sockaddr_in &b) {
  return a.sin_addr.s_addr == b.sin_addr.s_addr && a.sin_port == b.sin_port;
}

uint16_t device_tag_for(const sockaddr_in &peer, uint16_t host_tag, int kind, bool &fresh) {
  // newest first, so a tag the host has wrapped round to is a new request
  fresh = false;
  for (int back = 1; back <= 4096; back++) {
    uint16_t tag = uint16_t(next_device_tag - back);
    const TagEntry &entry = by_device_tag[tag];
    if (entry.used && entry.host_tag == host_tag && same_peer(entry.peer, peer)) return tag;
  }
  fresh = true;
  uint16_t tag = next_device_tag++;
  by_device_tag[tag].peer     = peer;
  by_device_tag[tag].host_tag = host_tag;
  by_device_tag[tag].kind     = kind;
  by_device_tag[tag].used     = true;
  return tag;
}

int request_kind(const std::vector<uint8_t> &bytes) {
  if (bytes.size() != 12 || uint16_t(bytes[0] << 8 | bytes[1]) != REGISTER_MAGIC) return OTHER;
  uint8_t  op     = bytes[4];
  uint16_t addr   = uint16_t(bytes[6] << 8 | bytes[7]);
  uint8_t  opcode = bytes[8];
  bool     write  = op == 2;
  if (addr >= 0x020 && addr <= 0x05F) return write ? PAGE_WRITE : PAGE_READ;
  if (write && addr == 0x010) {
    switch (opcode) {
      case 0x02: return PROGRAM;
      case 0x20:
      case 0xD8: return ERASE;
      case 0x06: return WRITE_ENABLE;
      case 0x03: return FLASH_READ;
      default: return FLASH_COMMAND;
    }
  }
  if (write && addr == 0x011) return LENGTH;
  if (!write && addr == 0x012) return FLASH_STATUS;
  if (write && addr == 0x060) return REBOOT;
  if (write && addr == 0x1000) {
    switch (opcode >> 4) {
      case 1: return SWAP;
      case 2: return READ;
      case 3: return READ_CLEAR;
      case 4: return CLEAR;
      default: return COMMAND;
    }
  }
  if (addr >= 0x1000) return write ? CORE_WRITE : CORE_READ;
  return write ? SHELL_WRITE : SHELL_READ;
}

int kind_of_name(const std::string &name) {
  for (int k = 0; k < KINDS; k++)
    if (name == KIND_NAMES[k]) return k;
  return -1;
}

// a set of kinds written as page_write+program+erase
bool kind_set(const std::string &text, uint32_t &set) {
  set = 0;
  size_t start = 0;
  while (start <= text.size()) {
    size_t plus = text.find('+', start);
    std::string name = text.substr(start, plus == std::string::npos ? std::string::npos : plus - start);
    int kind = kind_of_name(name);
    if (kind < 0) return false;
    set |= 1u << kind;
    if (plus == std::string::npos) break;
    start = plus + 1;
  }
  return true;
}

// wall-clock milliseconds since the schedule was read
double wall_zero_ms = 0.0;

double wall_ms() {
  timespec now;
  clock_gettime(CLOCK_MONOTONIC, &now);
  return double(now.tv_sec) * 1e3 + double(now.tv_nsec) * 1e-6 - wall_zero_ms;
}

uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

// The draws depend only on the seed, the direction, the datagram's number in
// that direction and the draw index, so the schedule does not depend on timing.
double draw(int direction, long number, int index) {
  uint64_t x = mix(fault_seed);
  x = mix(x ^ uint64_t(direction + 1));
  x = mix(x ^ uint64_t(number));
  x = mix(x ^ uint64_t(index));
  return double(x >> 11) * (1.0 / 9007199254740992.0);
}

std::string describe(const std::vector<uint8_t> &bytes, const sockaddr_in &peer) {
  char text[128];
  uint16_t magic = bytes.size() >= 2 ? uint16_t(bytes[0] << 8 | bytes[1]) : 0;
  if (magic == REGISTER_MAGIC && bytes.size() == 12) {
    snprintf(text, sizeof text, "register tag %02x%02x op %02x addr %02x%02x data %02x%02x%02x%02x", bytes[2],
             bytes[3], bytes[4], bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]);
  } else if (magic == RESULT_MAGIC && bytes.size() >= 16) {
    snprintf(text, sizeof text, "result batch %u packet %u of %u first %u",
             unsigned(bytes[6] << 8 | bytes[7]), unsigned(bytes[12] << 8 | bytes[13]),
             unsigned(bytes[14] << 8 | bytes[15]), unsigned(bytes[8] << 8 | bytes[9]));
  } else {
    snprintf(text, sizeof text, "other %zu bytes", bytes.size());
  }
  size_t used = strlen(text);
  snprintf(text + used, sizeof text - used, " port %u", unsigned(ntohs(peer.sin_port)));
  return text;
}

void log_fault(int direction, const Datagram &datagram, const char *what) {
  if (!fault_log) return;
  fprintf(fault_log, "%s %ld %s %s sim %.0f wall %.1f\n", DIRECTION_NAMES[direction], datagram.number, what,
          describe(datagram.bytes, datagram.peer).c_str(), sim_ns, wall_ms());
  fflush(fault_log);
}

bool send_now(const Datagram &datagram) {
  ssize_t sent = sendto(socket_fd, datagram.bytes.data(), datagram.bytes.size(), 0,
                        reinterpret_cast<const sockaddr *>(&datagram.peer), sizeof datagram.peer);
  if (sent != ssize_t(datagram.bytes.size())) {
    snprintf(note, sizeof note, "sendto: %s", strerror(errno));
    return false;
  }
  return true;
}

void log_fault(int direction, const Datagram &datagram, const char *what);

// Counts one newer write or result packet against every late copy, and sends
// the copies that are due to the device.
void count_for_late(int action, int tag) {
  for (auto copy = late_copies.begin(); copy != late_copies.end();) {
    bool counts = copy->action == action || (action == LATE_WRITES && copy->action == LATE_ANSWERED);
    if (!counts || !copy->armed || copy->left <= 0 || --copy->left > 0) {
      ++copy;
      continue;
    }
    if (copy->action == LATE_ANSWERED) {
      copy->answer_tag = tag;
      ++copy;
      continue;
    }
    log_fault(TO_DEVICE, copy->datagram, "released late");
    if (action == LATE_WRITES) ready.push_front(copy->datagram);
    else ready.push_back(copy->datagram);
    copy = late_copies.erase(copy);
  }
}

// Sends the copies that waited for the device's answer with this tag.
void answered_for_late(int tag) {
  for (auto copy = late_copies.begin(); copy != late_copies.end();) {
    if (copy->left > 0 || copy->answer_tag != tag) {
      ++copy;
      continue;
    }
    log_fault(TO_DEVICE, copy->datagram, "released late");
    ready.push_back(copy->datagram);
    copy = late_copies.erase(copy);
  }
}

bool deliver(int direction, const Datagram &datagram) {
  if (direction == TO_HOST) {
    bool ok = send_now(datagram);
    if (datagram.kind == RESULT) count_for_late(LATE_RESULTS, -1);
    return ok;
  }
  ready.push_back(datagram);
  return true;
}

// Passes a datagram on, then any reordered one that waited for it.
bool pass_on(int direction, const Datagram &datagram) {
  bool ok = deliver(direction, datagram);
  while (!held[direction].empty()) {
    Datagram late = held[direction].front();
    held[direction].pop_front();
    log_fault(direction, late, "released behind");
    ok = deliver(direction, late) && ok;
  }
  return ok;
}

// Decides the fate of one datagram. Every decision is logged when the
// schedule is on, and without a schedule everything passes.
bool schedule(int direction, Datagram datagram) {
  if (!faults_on) return deliver(direction, datagram);

  // Every event counts the datagrams of its kind, and the first one due acts
  datagram.number = ++counted[direction];
  Event *due      = nullptr;
  for (Event &event : events) {
    if (event.done || event.direction != direction || event.kind != datagram.kind) continue;
    if (++event.seen != event.occurrence) continue;
    event.done = true;
    if (!due) due = &event;
  }
  if (due) {
    const Event &event = *due;
    if (event.action == LOSS) {
      log_fault(direction, datagram, "loss");
      return true;
    }
    if (event.action == DUPLICATE) {
      log_fault(direction, datagram, "duplicate");
      bool ok = pass_on(direction, datagram);
      return pass_on(direction, datagram) && ok;
    }
    log_fault(direction, datagram, "late");
    late_copies.push_back({datagram, event.action, event.after, event.action == LATE_RESULTS, -1});
    return pass_on(direction, datagram);
  }

  const Rates &rate = rates[direction];
  uint32_t     bit  = 1u << datagram.kind;
  if (!(rate.aim & bit) || (rate.spare & bit)) {
    log_fault(direction, datagram, "pass");
    return pass_on(direction, datagram);
  }
  double choice = draw(direction, datagram.number, 0);
  double edge   = rate.loss;
  if (choice < edge) {
    log_fault(direction, datagram, "loss");
    return true;
  }
  edge += rate.duplicate;
  if (choice < edge) {
    log_fault(direction, datagram, "duplicate");
    bool ok = pass_on(direction, datagram);
    return pass_on(direction, datagram) && ok;
  }
  edge += rate.delay;
  if (choice < edge) {
    double span = rate.delay_min_ms + draw(direction, datagram.number, 1) * (rate.delay_max_ms - rate.delay_min_ms);
    char   what[48];
    snprintf(what, sizeof what, "delay %.0f ms", span);
    log_fault(direction, datagram, what);
    datagram.due_ms = wall_ms() + span;
    delayed[direction].push_back(datagram);
    return true;
  }
  edge += rate.reorder;
  if (choice < edge) {
    log_fault(direction, datagram, "reorder");
    datagram.due_ms = wall_ms() + rate.hold_ms;
    held[direction].push_back(datagram);
    return true;
  }
  log_fault(direction, datagram, "pass");
  return pass_on(direction, datagram);
}

// Releases delayed datagrams whose time has come, and reordered ones that
// waited in vain for a successor.
bool release_due() {
  bool   ok  = true;
  double now = wall_ms();
  for (int direction = 0; direction < 2; direction++) {
    for (auto item = delayed[direction].begin(); item != delayed[direction].end();) {
      if (item->due_ms > now) {
        ++item;
        continue;
      }
      Datagram datagram = *item;
      item = delayed[direction].erase(item);
      log_fault(direction, datagram, "released after delay");
      ok = pass_on(direction, datagram) && ok;
    }
    while (!held[direction].empty() && held[direction].front().due_ms <= now) {
      Datagram datagram = held[direction].front();
      held[direction].pop_front();
      log_fault(direction, datagram, "released alone");
      ok = deliver(direction, datagram) && ok;
    }
  }
  return ok;
}

// direction of a setting named "<direction>.<key>", or -1
int setting_direction(const std::string &name, std::string &key) {
  size_t dot = name.find('.');
  if (dot == std::string::npos) return -1;
  key = name.substr(dot + 1);
  for (int d = 0; d < 2; d++)
    if (name.substr(0, dot) == DIRECTION_NAMES[d]) return d;
  return -1;
}

bool set_kinds(const std::string &name, const std::string &value) {
  std::string key;
  int d = setting_direction(name, key);
  if (d < 0) return false;
  if (key == "aim") return kind_set(value, rates[d].aim);
  if (key == "spare") return kind_set(value, rates[d].spare);
  return false;
}

// event=to_device:program:2:late_writes:66, event=to_host:result:5:loss
bool add_event(const std::string &value) {
  std::vector<std::string> parts;
  size_t start = 0;
  for (;;) {
    size_t colon = value.find(':', start);
    parts.push_back(value.substr(start, colon == std::string::npos ? std::string::npos : colon - start));
    if (colon == std::string::npos) break;
    start = colon + 1;
  }
  if (parts.size() < 4 || parts.size() > 5) return false;
  Event event = {-1, kind_of_name(parts[1]), 0, -1, 0, 0, false};
  for (int d = 0; d < 2; d++)
    if (parts[0] == DIRECTION_NAMES[d]) event.direction = d;
  for (int a = 0; a < ACTIONS; a++)
    if (parts[3] == ACTION_NAMES[a]) event.action = a;
  char *end = nullptr;
  event.occurrence = strtol(parts[2].c_str(), &end, 10);
  if (event.direction < 0 || event.kind < 0 || event.action < 0 || *end != '\0' || event.occurrence < 1)
    return false;
  bool late = event.action >= LATE_WRITES;
  if (late != (parts.size() == 5) || (late && event.direction != TO_DEVICE)) return false;
  if (late) {
    event.after = strtol(parts[4].c_str(), &end, 10);
    if (*end != '\0' || event.after < 1) return false;
  }
  events.push_back(event);
  return true;
}

bool set_rate(const std::string &name, double value) {
  std::string key;
  int d = setting_direction(name, key);
  if (d < 0) return false;
  Rates &rate = rates[d];
  if (key == "loss") rate.loss = value;
  else if (key == "duplicate") rate.duplicate = value;
  else if (key == "delay") rate.delay = value;
  else if (key == "reorder") rate.reorder = value;
  else if (key == "delay_min_ms") rate.delay_min_ms = value;
  else if (key == "delay_max_ms") rate.delay_max_ms = value;
  else if (key == "hold_ms") rate.hold_ms = value;
  else return false;
  return true;
}

// Takes one datagram from the socket into the schedule. Returns 1 when one
// was taken, 0 when none waits, -1 on a socket error and -2 for the stop word.
int take_from_socket() {
  sockaddr_in peer;
  socklen_t   peer_length = sizeof peer;
  ssize_t     length      = recvfrom(socket_fd, received, sizeof received, MSG_DONTWAIT,
                                     reinterpret_cast<sockaddr *>(&peer), &peer_length);
  if (length < 0) {
    if (errno == EAGAIN || errno == EWOULDBLOCK || errno == EINTR) return 0;
    snprintf(note, sizeof note, "recvfrom: %s", strerror(errno));
    return -1;
  }
  if (size_t(length) == sizeof STOP_WORD - 1 && memcmp(received, STOP_WORD, length) == 0) return -2;
  if (size_t(length) == sizeof FAULTS_WORD - 1 && memcmp(received, FAULTS_WORD, length) == 0) {
    if (scheduled && !faults_on) {
      faults_on = true;
      if (fault_log) {
        fprintf(fault_log, "faults on sim %.0f wall %.1f\n", sim_ns, wall_ms());
        fflush(fault_log);
      }
    }
    return 1;
  }
  Datagram datagram;
  datagram.bytes.assign(received, received + length);
  datagram.peer   = peer;
  datagram.number = 0;
  datagram.due_ms = 0.0;
  datagram.kind   = request_kind(datagram.bytes);
  return schedule(TO_DEVICE, datagram) ? 1 : -1;
}

}  // namespace

extern "C" {

// Binds 127.0.0.1:port (0 takes any free port) and returns the port, or -1.
int udp_bridge_open(int port) {
  socket_fd = socket(AF_INET, SOCK_DGRAM, 0);
  if (socket_fd < 0) {
    snprintf(note, sizeof note, "socket: %s", strerror(errno));
    return -1;
  }
  int size = 4 << 20;
  setsockopt(socket_fd, SOL_SOCKET, SO_RCVBUF, &size, sizeof size);
  sockaddr_in local;
  memset(&local, 0, sizeof local);
  local.sin_family      = AF_INET;
  local.sin_port        = htons(uint16_t(port));
  local.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  if (bind(socket_fd, reinterpret_cast<sockaddr *>(&local), sizeof local) != 0) {
    snprintf(note, sizeof note, "bind to port %d: %s", port, strerror(errno));
    close(socket_fd);
    socket_fd = -1;
    return -1;
  }
  socklen_t length = sizeof local;
  getsockname(socket_fd, reinterpret_cast<sockaddr *>(&local), &length);
  return ntohs(local.sin_port);
}

// Reads a fault schedule such as "seed=7,to_device.loss=0.03,to_host.delay=0.02"
// and opens its log. The schedule starts when the faults word arrives, so the
// runner's own checks before it are never disturbed. Returns 0, or -1 on a
// bad schedule or log.
int udp_bridge_faults(const char *spec, const char *log_path) {
  std::string text(spec);
  size_t      start = 0;
  bool        seeded = false;
  while (start < text.size()) {
    size_t      comma = text.find(',', start);
    std::string item  = text.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
    start             = comma == std::string::npos ? text.size() : comma + 1;
    size_t equals = item.find('=');
    if (equals == std::string::npos) {
      snprintf(note, sizeof note, "fault schedule item '%s' has no value", item.c_str());
      return -1;
    }
    std::string name  = item.substr(0, equals);
    std::string value = item.substr(equals + 1);
    char       *end   = nullptr;
    if (name == "seed") {
      fault_seed = strtoull(value.c_str(), &end, 10);
      seeded     = true;
    } else if (name == "event" || name.find(".aim") != std::string::npos ||
               name.find(".spare") != std::string::npos) {
      if (name == "event" ? !add_event(value) : !set_kinds(name, value)) {
        snprintf(note, sizeof note, "fault schedule item '%s' is unknown", item.c_str());
        return -1;
      }
      continue;
    } else {
      double number = strtod(value.c_str(), &end);
      if (number < 0.0 || !set_rate(name, number)) {
        snprintf(note, sizeof note, "fault schedule item '%s' is unknown or negative", item.c_str());
        return -1;
      }
    }
    if (end == value.c_str() || *end != '\0') {
      snprintf(note, sizeof note, "fault schedule item '%s' is not a number", item.c_str());
      return -1;
    }
  }
  if (!seeded) {
    snprintf(note, sizeof note, "fault schedule without a seed");
    return -1;
  }
  for (int d = 0; d < 2; d++) {
    const Rates &rate = rates[d];
    if (rate.loss + rate.duplicate + rate.delay + rate.reorder > 1.0 || rate.delay_min_ms > rate.delay_max_ms) {
      snprintf(note, sizeof note, "fault rates of %s add up to more than 1 or its delay range is empty",
               DIRECTION_NAMES[d]);
      return -1;
    }
  }
  wall_zero_ms = wall_ms();
  fault_log    = fopen(log_path, "w");
  if (!fault_log) {
    snprintf(note, sizeof note, "cannot write %s: %s", log_path, strerror(errno));
    return -1;
  }
  fprintf(fault_log, "schedule seed %llu\n", static_cast<unsigned long long>(fault_seed));
  for (int d = 0; d < 2; d++) {
    const Rates &rate = rates[d];
    fprintf(fault_log, "schedule %s loss %g duplicate %g delay %g reorder %g delay_ms %g-%g hold_ms %g",
            DIRECTION_NAMES[d], rate.loss, rate.duplicate, rate.delay, rate.reorder, rate.delay_min_ms,
            rate.delay_max_ms, rate.hold_ms);
    if (rate.aim != EVERY_KIND || rate.spare) {
      fprintf(fault_log, " on");
      for (int k = 0; k < KINDS; k++)
        if ((rate.aim & (1u << k)) && !(rate.spare & (1u << k))) fprintf(fault_log, " %s", KIND_NAMES[k]);
    }
    fprintf(fault_log, "\n");
  }
  for (const Event &event : events) {
    fprintf(fault_log, "schedule event %s %s %ld %s", DIRECTION_NAMES[event.direction], KIND_NAMES[event.kind],
            event.occurrence, ACTION_NAMES[event.action]);
    if (event.after) fprintf(fault_log, " %ld", event.after);
    fprintf(fault_log, "\n");
  }
  fflush(fault_log);
  scheduled = true;
  return 0;
}

// Simulated time for the fault log, and releases of datagrams that are due.
// Returns 0, or -1 when a release could not be sent.
int udp_bridge_tick(double now_ns) {
  sim_ns = now_ns;
  if (socket_fd < 0) return 0;
  return release_due() ? 0 : -1;
}

// Hands one datagram to the device. Returns its length, 0 when none waits,
// -1 on a socket error and -2 for the stop word. A register request comes
// back with its device tag in bytes 2 and 3.
int udp_bridge_receive() {
  if (socket_fd < 0) return -1;
  for (;;) {
    int taken = take_from_socket();
    if (taken < 0) return taken;
    if (taken == 0) break;
  }
  if (ready.empty()) return 0;

  Datagram datagram = ready.front();
  ready.pop_front();
  int length = int(datagram.bytes.size());
  memcpy(received, datagram.bytes.data(), datagram.bytes.size());
  last_peer = datagram.peer;
  have_peer = true;
  if (length == 12 && (received[0] << 8 | received[1]) == REGISTER_MAGIC) {
    bool     fresh  = false;
    uint16_t tag    = device_tag_for(datagram.peer, uint16_t(received[2] << 8 | received[3]), datagram.kind, fresh);
    uint16_t addr   = uint16_t(received[6] << 8 | received[7]);
    uint8_t  opcode = received[8] >> 4;
    if (fresh && received[4] == 2) count_for_late(LATE_WRITES, tag);

    // a late copy counts the writes that follow its original
    for (LateCopy &copy : late_copies)
      if (!copy.armed && same_peer(copy.datagram.peer, datagram.peer) && copy.datagram.bytes == datagram.bytes)
        copy.armed = true;

    // results follow the host that started the read, as the device's
    // result destination does
    if (received[4] == 2 && addr == 0x1000 && (opcode == 2 || opcode == 3)) {
      result_peer = datagram.peer;
      have_result = true;
    }
    received[2] = uint8_t(tag >> 8);
    received[3] = uint8_t(tag);
  }
  return length;
}

int udp_bridge_byte(int index) {
  return index >= 0 && index < int(sizeof received) ? received[index] : 0;
}

int udp_bridge_peer_port() {
  return have_peer ? ntohs(last_peer.sin_port) : 0;
}

void udp_bridge_put(int index, int value) {
  if (index >= 0 && index < int(sizeof outgoing)) outgoing[index] = uint8_t(value);
}

// Sends one device payload back. A register response goes to the socket that
// asked, with its own tag restored. Returns 0 when sent or scheduled, 1 when
// the response belongs to no bridged request, -1 on an error.
int udp_bridge_send(int length) {
  if (socket_fd < 0 || length < 2) return -1;
  uint16_t          magic = uint16_t(outgoing[0] << 8 | outgoing[1]);
  const sockaddr_in *to   = nullptr;
  int                kind = OTHER;
  if (magic == REGISTER_MAGIC && length >= 4) {
    TagEntry &entry = by_device_tag[outgoing[2] << 8 | outgoing[3]];
    if (!entry.used) return 1;
    answered_for_late(outgoing[2] << 8 | outgoing[3]);
    outgoing[2] = uint8_t(entry.host_tag >> 8);
    outgoing[3] = uint8_t(entry.host_tag);
    to          = &entry.peer;
    kind        = entry.kind;
  } else if (have_result && magic == RESULT_MAGIC) {
    to   = &result_peer;
    kind = RESULT;
  } else if (have_peer) {
    to = &last_peer;
  } else {
    return 1;
  }
  Datagram datagram;
  datagram.bytes.assign(outgoing, outgoing + length);
  datagram.peer   = *to;
  datagram.number = 0;
  datagram.due_ms = 0.0;
  datagram.kind   = kind;
  return schedule(TO_HOST, datagram) ? 0 : -1;
}

const char *udp_bridge_note() {
  return note;
}

// Closes the socket. Datagrams still delayed or held are dropped, and the
// log says so.
void udp_bridge_close() {
  for (int direction = 0; direction < 2; direction++) {
    for (const Datagram &datagram : delayed[direction]) log_fault(direction, datagram, "dropped at close");
    for (const Datagram &datagram : held[direction]) log_fault(direction, datagram, "dropped at close");
    delayed[direction].clear();
    held[direction].clear();
  }
  for (const Datagram &datagram : ready) log_fault(TO_DEVICE, datagram, "dropped at close");
  ready.clear();
  for (const LateCopy &copy : late_copies) log_fault(TO_DEVICE, copy.datagram, "dropped at close");
  late_copies.clear();
  if (fault_log) {
    fprintf(fault_log, "closed sim %.0f wall %.1f, %ld to_device and %ld to_host scheduled\n", sim_ns, wall_ms(),
            counted[TO_DEVICE], counted[TO_HOST]);
    fclose(fault_log);
    fault_log = nullptr;
  }
  if (socket_fd >= 0) close(socket_fd);
  socket_fd = -1;
}

}
